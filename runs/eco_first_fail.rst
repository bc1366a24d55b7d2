ECO: first-failure capture
==========================

Release 2.1 makes ``ECC_LAST_FAIL`` hold the first uncorrectable detection
since the count was last cleared, and sets ``ID[7:0]`` to 1 (Specification,
section First-failure capture). It is a metal-only change on the routed top
of release 2.0.1: no cell is added, moved, resized or removed, and the logic
is mapped onto spare cells. The partition is not touched. The released RTL,
bench, model and design file stay as they are; ``eco/first_fail`` holds the
patches, which ``make eco-source`` applies to a copy. ``flow/eco_first_fail.tcl``
maps and routes the change on the top's final database of release 2.0.1,
which make rebuilds from the unchanged scripts, ``scripts/eco_splice.py``
puts the wiring of the changed nets into the patched DEF, and
``flow/eco_first_fail_finish.tcl`` checks, extracts and times the result.
The sign-off configuration is ``signoff/ambleside_acct_first_fail.toml``.

The nets that change
--------------------

The routed netlist of release 2.0.1 was read before any spare was chosen.
Synthesis did not build the load enables of the plan. Each bit of
``last_fail_id`` and the valid bit take their next state from two shared
nets of ``u_core_ctl``, each already buffered for its fanout.

=================== ============ ===========================================================
net                 driver       function in release 2.0.1
=================== ============ ===========================================================
``_1244_``          ``_2411_``   detection and no reset, the load term of every bit and of
                    (``AOI21``)  the valid bit: 7 pins, and 9 more behind ``load_slew9000``
``_1217_``          ``_2384_``   no detection and no reset, the hold term: 5 pins, and 11
                    (``AND3``)   more behind ``load_slew8818``
``_0447_``          ``_1419_``   the clear, ``request_edge[3]``, before its buffer
                    (``AND3``)
``_1042_``          ``_1876_``   the valid bit, on the valid bit's own hold input
``_0522_``          ``_1491_``   a read of address ``0x000`` (``u_ctl_port``)
``_0420_``          ``_1366_``   bit 0 of the read multiplexer, into the response
                                 register's ``AO32`` (``u_ctl_port``)
=================== ============ ===========================================================

So the change is made on the two terms rather than on 14 separate enables.
The load term becomes "detection, no reset, and not valid or clear", the hold
term its complement under reset, and the valid bit's hold input "valid and
no clear". Every load of the two old terms, their buffers included, moves to
the new ones. ``_1217_`` is then left with its driver alone, a dead gate in
the base. ``ID`` bit 0 becomes bit 0 of the multiplexer or a read of
``0x000``. The clear has one load less to drive than the plan's 14, and the
two terms reach their 29 loads through the release's own buffers.

Spares used
-----------

Island ``spare_12`` (centre 83.8, 226.0 um) stands about 37 um from the
clear's driver, the ``ECC_LAST_FAIL`` flops and the read multiplexer, which
all lie between x 100 and 111 um and y 188 and 202 um. Island ``spare_8``
is as far, but it stands in the channel above the partitions, where release
1.2's ECO overflowed. Nine of the island's 17 gates are used. The rest, its
flops among them, stay tied.

=============== ============ ============================================ ==========================================
spare           cell         function                                     nets in, net out
=============== ============ ============================================ ==========================================
``spare_12_6``  ``NOR2x1``   valid and no clear                           ``_0401_``, ``_0447_``;
                                                                          ``first_fail_keep_valid``
``spare_12_14`` ``INVx2``    not valid, or the clear                      ``first_fail_keep_valid``;
                                                                          ``first_fail_open``
``spare_12_4``  ``NAND2x1``  no detection that may be taken               ``_1244_``, ``first_fail_open``;
                                                                          ``first_fail_load_n``
``spare_12_15`` ``INVx2``    load term, back to its loads                 ``first_fail_load_n``; ``first_fail_load``
``spare_12_3``  ``NAND2x1``  the core reset, high in reset (inputs        ``net1527``; ``first_fail_reset``
                             joined)
``spare_12_7``  ``NOR2x1``   hold term                                    ``first_fail_load``, ``first_fail_reset``;
                                                                          ``first_fail_keep_local``
``spare_12_16`` ``BUFx2``    hold term, back to its loads                 ``first_fail_keep_local``;
                                                                          ``first_fail_keep``
``spare_12_8``  ``NOR2x1``   neither bit 0 nor a read of ``ID``           ``_0420_``, ``_0522_``;
                                                                          ``id_revision_n``
``spare_12_5``  ``NAND2x1``  ``ID`` bit 0 of the read data (inputs        ``id_revision_n``; ``read_value0``
                             joined)
=============== ============ ============================================ ==========================================

Net names without a prefix above are in ``u_core_ctl``, but for the last two
rows, which are in ``u_ctl_port``. ``net1527`` is the synchronized core
reset, high while running, in ``u_rst_sync_core``.

The 18 changed nets are the 9 new ones, the 8 released nets whose pins
change (``_1244_``, ``_1217_``, ``_0447_``, ``_0401_``, ``_1042_``,
``net1527``, ``_0420_``, ``_0522_``), and the island's gate tie net
``spare_12_tie_1_low``, which loses the 11 freed pins and is routed again.

Routing in metal only
---------------------

The stage writes the patched DEF and netlist first, with the changed nets
unwired. It then makes every other net of the scratch database a special
net with its own shapes (wires, patches and vias, 22,843 nets), so that the
router sees them as fixed metal, and routes the changed nets alone on M2 to
M4, with M1 for pin access. The splice takes the 18 nets from that session
and every other net from the patched DEF, and fails if any of those differs
from release 2.0.1's final DEF; none does. The finish session then runs the
router's own DRC check on the whole die and the antenna check.

Attempts
--------

=========== ========================================================== ============================================
run         change                                                     result
=========== ========================================================== ============================================
eco-ff-1    clear taken from its buffered net ``net9114``, reset from  routed clean, 586 um, but ``net9114`` and
            ``_0415_``; terms from x1 ``AOI21`` and ``NOR2`` spares    ``_0415_`` were wired up to M6 in the
                                                                       release, so routing them again on M2 to
                                                                       M4 would change M5 and M6
eco-ff-2    clear from ``_0447_`` (M1, M2) and reset from ``net1527``  routed clean, 549 um; sign-off ``equiv``,
            (M1 to M4), inverted by a joined ``NAND2``                 ``rtl`` and ``frozen`` pass; setup -47.2 ps
                                                                       at ``last_fail_id[0]``: the x1 ``AOI21``
                                                                       and ``NOR2`` drive 11 fF over 37 um with
                                                                       177 and 158 ps of slew
eco-ff-3    both terms leave the island through ``INVx2`` and          routed clean, 542 um; setup and hold met
            ``BUFx2``; ``ID`` bit 0 from ``NOR2`` and a joined
            ``NAND2``
=========== ========================================================== ============================================

Wiring of the changed nets
--------------------------

The router's own summary of the session that routed the 18 nets alone
(eco-ff-3, and the same again in the record build of ``make signoff`` and
in run ``release-2.1``, since the stage has no seed)::

    Total wire length = 542 um.
    Total wire length on LAYER M1 = 0 um.
    Total wire length on LAYER M2 = 23 um.
    Total wire length on LAYER M3 = 309 um.
    Total wire length on LAYER M4 = 210 um.
    Total wire length on LAYER M5 = 0 um.
    Up-via summary (total 252): M1 70, M2 79, M3 103, M4 0
    eco: global route overflow 0

Its detailed routing ended with 0 violations, and the finish session's DRC
check of the whole die found no router marker and its antenna check no
violation. The masks that differ from release 2.0.1 are M1 (the vias'
enclosures at the cell pins), V1, M2, V2, M3, V3 and M4. No wire or via of
the changed nets touches M5, so V4 to V9 and M5 to M9 are release 2.0.1's,
as the frozen check reads below.

Timing of the changed paths
---------------------------

``make eco-paths`` reads the worst path through each changed net at SS
(setup) and at FF (hold), in ``func`` and ``shift``, on release 2.0.1's
layout and on the ECO's, with the flow's constraints, extracted wires and
propagated clocks. It also reads the two named crossings: the clear, from
``u_ctl_port``'s ``uncorr_count_clear`` (``ctl_clk``) to every
``last_fail`` flop (``clk``), and the ``ID`` read, from ``read_address`` to
``s_axi_rdata[0]``. Slack in ps, from the record build of ``make signoff``
at commit ``689a1a9`` (the ECO is the same as eco-ff-3's):

=========================== ============== ============== ============== ==============
net or path                 release, func  ECO, func      release, func  ECO, func
                            SS setup       SS setup       FF hold        FF hold
=========================== ============== ============== ============== ==============
the clear's crossing        no such path   +72.9          no such path   +77.3
the ``ID`` read, bit 0      +597.6         +595.6         +104.2         +132.8
``_1244_`` (load term in)   +255.5         +15.8          +60.4          +122.0
``_1217_`` (old hold term)  +222.6         dead           +63.3          dead
``_0447_`` (the clear)      +275.1         +67.8          +44.7          +68.5
``_0401_``, ``_1042_``      +423.0         +209.0, +365.8 +21.0          +40.0
``net1527`` (core reset)    +44.1          +15.8          +42.2          +51.5
``first_fail_keep_valid``   new            +67.8          new            +77.3
``first_fail_load``         new            +15.8          new            +109.5
``first_fail_keep``         new            +15.8          new            +80.5
``first_fail_reset``        new            +168.9         new            +80.5
``_0420_``                  +414.3         +244.6         +20.3          +78.7
``_0522_``                  +777.0         +739.7         +102.3         +112.2
``read_value0``             new            +244.6         new            +78.7
=========================== ============== ============== ============== ==============

In ``shift`` every changed path has over 5,200 ps of setup slack, and hold
reads the same as in ``func`` or more (+40.0 ps at the least, on
``_1042_``). Release 2.0.1's worst hold on these nets was +20.3 ps.

The clear's crossing has one core cycle less 47 ps, and reads +72.9 ps at
SS; the plan feared that x1 spares 50 um away could miss it (Design review,
M2). The thinnest new path, +15.8 ps, starts at ``scan_mode``, which the
flow's constraints leave free so that shift paths are repaired; it runs
through the core reset's bypass, ``_2411_``, ``spare_12_4``,
``spare_12_15`` and ``spare_12_16`` to ``last_fail_id[12]``. The sign-off's
``func`` mode holds ``scan_mode`` at 0, so that path is not timed there,
and the sign-off's worst setup slack at the top is +49.2 ps, the same path
as in release 2.0.1. The flat timing check across both levels reads +42.4
ps setup at SS and +9.7 ps hold at FF (release 2.0.1: +42.4 and +9.8).

Frozen check and goals
----------------------

The sign-off's ``frozen`` check compares the ECO'd top with release
2.0.1's final DEF (built again by make from the unchanged scripts)::

    ports, pins, pin_order, outline, placement, base_layers    0 changes each
    layer/M5, M6, M7, M8, M9                                   0 changes each
    layer/V4, V5, V6, V7, V8, V9                               0 changes each
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0
    nets_rerouted 18 (at most 18)

``nets_rerouted`` is bounded by the 18 changed nets of eco-ff-3, the first
trial that met timing and passed the sign-off. eco-ff-2 passed ``frozen``
with ``--only`` but missed setup.

Function
--------

The patched bench and model (``eco/first_fail/bench.patch`` and
``model.patch``, written from the specification apart from the RTL patch)
add the cases of the test plan's section on first-failure capture: two
failures in sequence, a clear then a failure, a failure at the clear's edge
and one an edge before it with the register valid and not valid
beforehand, several banks in one cycle, core and control reset around a
clear, the count's saturation, and the ``ID`` read. On the patched RTL the
sign-off's ``bench`` passes 16 of 16 items, ``coverage`` reads 99.5% of
lines and 98.9% of branches, and ``mutants`` kills 96.7% of the draw and
90.0% of its control mutants. The three survivors (15, 90 and 108) are
those of release 2.0's draw, each listed with its reason in the test plan,
section Mutants that survive. Four of the patched bench's twelve runs fail on release 2.0.1's RTL,
as they should.

Sign-off
--------

The record build, ``make signoff SIGNOFF_FLAGS=--record`` at commit
``e19bced`` with an empty build folder (64 minutes on 15 cores, with CI
running beside it on 8 of them), whose figures are committed in
``runs/signoff.csv`` at ``689a1a9``::

    PASS  frozen       17 of 17 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  rtl          7 of 7 items passed, 488 s
        note: not a full proof: 5 of 11386 compare points rest on 20000 random cycles
              (u_compactor.emit_remaining[4], u_compactor.emit_remaining[5],
              u_compactor.emit_remaining[6] and 2 more)
    PASS  slack        36 of 36 items passed, 143 s
    PASS  crossings    4 of 4 items passed, 154 s
    PASS  lvs          7 of 7 items passed, 498 s
    PASS  ir           2 of 2 items passed, 828 s
    PASS  routing      6 of 6 items passed, 897 s
    PASS  mutants      2 of 2 items passed, 1708 s
    PASS  drc          3 of 3 items passed, 1965 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acct_partition: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ambleside_acct-first_fail: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes the record. ``antenna``
does not apply because the kit has no antenna rules, ``rebuilt`` because no
rebuilt view is listed, and ``faults`` because the configuration plants no
fault of its own. The ``rtl`` check's random points are the compactor's, as
in releases 1.1 to 2.0.1; their number varies between runs. The
equivalence checker proves the patched top's synthesized netlist equal to
the patched RTL at every point (``make eco-equiv``: EQUIVALENT), and the
sign-off's ``equiv`` proves the ECO'd netlist equal to that netlist at
every register, so the two proofs cover them.

The project's own checks on the ECO'd top, in the same build::

    SCAN SHIFT PASS: 35 chains
    XCHECK PASS: 49 outputs
    OUTLINE PASS: 19 items
    PASS spares:used: 9 spares in use, none with an input on a tie net, each driving a load
    PASS spares:ties: every tie net reaches only unused spare inputs of its own island
    PASS utilization: 83.6 % of the L-shaped core without unused spares, partitions
         counted as macros, 9 used spares (0.71 um2) counted as logic
    added_cells: PASS ambleside_acct: 7755 added less 109 removed is 7646, routed less synthesized
    eco-spares-selftest: PASS, every check passed the changed top and failed on each bad use of a spare

The spare self-test moves one used spare's input back to a tie net, cuts a
used spare's output, and hangs an unused spare flop on a changed net; the
inventory, the floorplan check and the added-cell report each fail on those
inputs. The added-cell figure counts from the released top's synthesized
netlist, so the nine used spares count as logic.

Picture
-------

The region of the change, x 74 to 116 um and y 180 to 232 um, after the
ECO, with the nine used spares and the 18 changed nets highlighted (``make
eco-pictures``). The island stands at the top left; the flops of
``ECC_LAST_FAIL`` and the read multiplexer lie to the lower right.

.. image:: ../doc/images/ambleside_acct_first_fail_region.png
   :width: 720

Open
----

- The ``rtl`` check leaves five compactor points to random cycles here;
  the two proofs above cover them.
- The thinnest changed path in the flow's timing, +15.8 ps from
  ``scan_mode``, is not a sign-off path, but it is the margin that a later
  ECO on these nets starts from.
- No bench run reaches the saturation of ``ECC_UNCORR_COUNT`` (2^32
  detections); only the model's tests check that ``ECC_LAST_FAIL`` keeps
  the first failure through it (test plan, What is not covered).
- ``_1217_`` and its driver ``_2384_`` stay in the base as a dead gate; a
  metal-only change cannot remove them.
