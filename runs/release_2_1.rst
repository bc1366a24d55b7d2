Release 2.1
===========

Release 2.1 is commit ``689a1a9``: release 2.0.1's layout with first-failure
capture made in metal only on the top (Specification, section First-failure
capture; ``runs/eco_first_fail.rst``). ``ECC_LAST_FAIL`` holds the first
uncorrectable detection since the count was last cleared, and ``ID`` reads
``0x4143_0101``. The partition is release 2.0.1's.

It was built and signed off by one command in a clean checkout, with an
empty build folder::

    git clone <repository> release && cd release
    ln -s <empty folder> build
    make release

The checkout stood beside the locked limits, so the lock check compared
them. ``make release`` builds both levels of release 2.0.1 to GDS from the
unchanged scripts, applies the ECO to the top's final database, and signs
off the partition and the ECO'd top. The run took 60 minutes 14 seconds on
15 cores (run ``release-2.1``). It ended::

    SIGNOFF PASS acct_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ambleside_acct-first_fail: 31 passed; not applicable: antenna, rebuilt, faults
    Verdict: EQUIVALENT (exit 0) ...      (partition, synthesized netlist against its RTL)
    Verdict: EQUIVALENT (exit 0) ...      (top of release 2.0.1, the same)
    Verdict: EQUIVALENT (exit 0) ...      (patched top, against the patched RTL)
    audit: PASS
    audit: PASS
    SCAN SHIFT PASS: 35 chains
    XCHECK PASS: 49 outputs
    OUTLINE PASS: 19 items
    PASS spares:used: 9 spares in use, none with an input on a tie net, each driving a load
    PASS spares:ties: every tie net reaches only unused spare inputs of its own island
    PASS utilization: 83.6 % of the L-shaped core without unused spares, partitions counted
         as macros, 9 used spares (0.71 um2) counted as logic
    added_cells: PASS ambleside_acct: 7755 added less 109 removed is 7646, routed less synthesized
    spares-selftest: PASS, every check failed on a spare outside the name rule, and the inventory on the moved island
    eco-spares-selftest: PASS, every check passed the changed top and failed on each bad use of a spare
    signoff: every level and check passed
    handoff: build/handoff/acct_partition and build/handoff/ambleside_acct, each with its MANIFEST.txt
    release: both levels signed off with the release bars, hand-off collected

=================================== ==========================
step                                time
=================================== ==========================
cell list, synthesis and layout     2 min 50 s
of both levels, and the ECO
sign-off of the partition           12 min 55 s
sign-off of the ECO'd top           25 min 17 s
bump sources, equivalence proofs,   19 min 12 s
changed-path slack, audit, own
checks, self-tests and hand-off
=================================== ==========================

The times are read from the build's files (the final GDS of each stage, the
two sign-off reports and the last manifest).

Verdict
-------

Both levels give ``SIGNOFF PASS`` with ``--release``, so release 2.1 is the
signed-off 1.2 GHz product. The record check held the partition to 21
figures and the ECO'd top to 24 of ``runs/signoff.csv``; the top's were
written by the record build at commit ``e19bced`` (run ``eco-ff-record``).
The top's ``frozen`` check passed its 17 items against release 2.0.1's
final DEF: ports, pins, pin order, outline, placement, base layers, and
M5 to M9 with V4 to V9, no change in any. Its goals held cells added,
moved, resized and removed at 0 and the rerouted nets at 18, of at most 18.
``levels`` at the top read the partition's pass.

The final DEF, GDS and netlist of both levels, of release 2.0.1's top and of
the ECO'd top are the same, byte for byte, as those of the record build (the
first 16 hex digits of each SHA-256 compared). No layout script changed
between release 2.0.1's commit and this one; the commits since add the ECO's
own stages, checks and records. The partition's sign-off figures are those
recorded for release 2.0.1, since the record build wrote them again without
a change.

Checks that did not apply
-------------------------

=============== =============== ===============================================
check           level           reason in the report
=============== =============== ===============================================
antenna         both            the kit has no antenna rules
rebuilt         both            no ``[[rebuilt]]`` view is listed
levels          partition       no macro is a hardened block with a gds and no
                                netlist
faults          both            no ``[[fault]]`` is listed for this run
=============== =============== ===============================================

Figures against release 2.0.1
-----------------------------

======================================= ========================== ==========================
figure                                  release 2.1                release 2.0.1
======================================= ========================== ==========================
setup at SS, ``func``                   partition +96.4 ps, top    the same
                                        +49.2 ps, flat +42.4 ps
hold at FF, ``func``                    partition +9.2 ps, top     partition +9.2 ps, top
                                        +7.8 ps, flat +9.7 ps      +7.8 ps, flat +9.8 ps
setup at SS and hold at FF, ``shift``   partition +5,770 and +9.2  the same
                                        ps, top +1,449 and +7.8 ps
static IR drop, ``VDD``                 0.35% + 1.63%              the same
static IR drop, ``VSS``                 0.33% + 1.21%              the same
block power, sign-off workload          86.34 mW                   the same
leakage                                 3.51 mW at SS, 2.81 mW at  the same
                                        TT
SLVT share of instances                 partition 5.1%, top 7.4%   the same
partition utilization                   53.2%                      the same
top wire length                         217,610 um                 217,125 um
cells added, moved, resized, removed    0                          \-
nets rerouted                           18                         \-
spares in use at the top                9 of 266                   none
coverage of the top's bench             99.5% lines, 98.9%         99.5%, 98.9%
                                        branches (patched bench)
mutants killed, top                     96.7%, control 90.0%       the same, with the same
                                                                   three survivors
======================================= ========================== ==========================

The flat check reads hold at FF 0.1 ps lower, +9.7 ps at
``u_desc_fifo/input_data[22]``, the same endpoint as release 2.0.1's +9.8
ps. The ECO's nets are not on that path, and the cause of the 0.1 ps was
not traced. The SLVT share and the utilization are unchanged because no
cell changed; the nine used spares are RVT, and the floorplan check counts
them as logic (83.6% of the top's core without unused spares).

Worst paths
-----------

The hand-off's worst paths (``build/handoff/work/worst_paths.txt``), sign-off
timing of the final views at SS for setup and FF for hold:

========= ============================================================ =========
level     path                                                         slack
========= ============================================================ =========
partition ``g_bank[1].u_queue/tail[0]`` to entry 4's clock-gate enable +96.4 ps
partition hold, ``g_entry[9].stored[6]`` to ``g_entry[3].stored[11]``  +9.2 ps
top       ``u_compactor/sum_group_total[0]`` to ``emit_offset[304]``   +49.2 ps
top       ``ctl_clk`` to ``clk``: ``uncorr_count_clear`` through       +93.1 ps
          ``spare_12_6`` to ``last_fail_id[12]``
top       ``clk`` to ``ctl_clk``: ``command_done`` to                  +149.9 ps
          ``result_packets_copy[5]``
top       hold, ``desc_bitstring[181]`` to ``input_data[181]``         +7.7 ps
top       hold, ``clk`` to ``ctl_clk``: ``corr_count[31]`` to          +11.8 ps
          ``at_limit``
top       hold, ``ctl_clk`` to ``clk``: ``write_value[1]`` to          +34.2 ps
          ``set_enable[1]``
========= ============================================================ =========

The clear's crossing, the path that the design review feared for this
change (finding M2), is now the top's worst path from ``ctl_clk`` to
``clk`` at +93.1 ps, of one core cycle less 47 ps. In ``shift`` the worst
setup paths are the partition's ``rsp_data[21]`` output (+5,770.4 ps) and
the top's ``ctl_rst_n`` to ``s_axi_wready`` through the reset bypass
(+1,449.0 ps), and hold equals ``func``.

Compare points left to random cycles
------------------------------------

The partition's ``rtl`` check leaves its 64 ECC check bits
(``g_bank[*].u_rmw.encoded_check[*]``) to 20,000 random cycles, as before,
and the ECO'd top five compactor points (``u_compactor.emit_remaining[4]``,
``[5]``, ``[6]`` and two more), where release 2.0.1's top left two. Both
checks passed. The equivalence checker proves the partition's synthesized
netlist equal to its RTL and the patched top's equal to the patched RTL, and
the sign-off's ``equiv`` proves each routed netlist equal to its synthesized
one at every register, so together they cover these points.

Hand-off
--------

``make release`` collected ``build/handoff/acct_partition`` and
``build/handoff/ambleside_acct``, 22 files each, from the same build, each with a
``MANIFEST.txt`` naming commit ``689a1a9``, a clean tree, the tool versions
and the sign-off verdict PASS. The top's views (GDS, LEF, netlist, SPEF and
Liberty at SS, TT and FF, an SDC for each mode and corner) are written from
the ECO'd layout. Each hand-off SDC, read back on the hand-off's netlist,
SPEF and Liberty, gave the signed-off worst setup and hold of each mode and
corner within 1 ps.

Release 2.0.1 stays buildable: check out commit ``0e912ea`` and run ``make
release`` with an empty build folder.
