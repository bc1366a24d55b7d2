Release 2.0
===========

Release 2.0 is commit ``12ba630``: release 1.2's function closed at
1.2 GHz (``clk`` 833 ps, ``ctl_clk`` 1,666 ps), with the corrected-error
limit in the RTL, both levels implemented anew from synthesis to GDS, the
pins and outline of release 1.2, and islands of spare cells at both levels
(run record 1.2 GHz speed grade).

It was built and signed off by one command in a clean checkout of that
commit, with an empty build folder::

    git clone <repository> release && cd release
    ln -s <empty folder> build
    make release

``make release`` runs ``make signoff`` with ``SIGNOFF_FLAGS=--release`` and
then ``make handoff``. ``make signoff`` builds both levels, signs off the
partition and then the top, checks the bump sources, proves both synthesized
netlists equal to their RTL, audits both final netlists and runs the
project's own checks and the self-test of the checks that leave the spares
out. The run took 55 minutes 28 seconds on 15 cores (run ``release-2.0``). It ended::

    SIGNOFF FAIL acct_partition (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ambleside_acct (not signed off): 28 passed; failed: frozen, levels; not applicable: lock, antenna, rebuilt, faults
    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 4
    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 9
    audit: PASS
    audit: PASS
    SCAN SHIFT PASS: 35 chains
    XCHECK PASS: 49 outputs
    OUTLINE PASS: 17 items
    spares-selftest: PASS, every check failed on a spare outside the name rule, and the inventory on the moved island
    signoff-acct_partition FAIL
    signoff-ambleside_acct FAIL
    handoff: build/handoff/acct_partition and build/handoff/ambleside_acct, each with its MANIFEST.txt
    release: hand-off collected, but the sign-off with the release bars did not pass

=================================== ==========================
step                                time
=================================== ==========================
cell list, synthesis and layout     2 min 19 s
of both levels
sign-off of the partition           12 min 48 s
sign-off of the top                 23 min 49 s
bump sources, equivalence proofs,   16 min 32 s
audit, own checks, spares
self-test and hand-off
=================================== ==========================

Verdict
-------

Release 2.0 is not signed off, and the one cause is a fault of the sign-off
command. Each level's ``[frozen]`` table holds its ports, pins, pin order and
outline against the extract of release 1.2's final DEF in
``signoff/frozen/``, which holds the outline and pins alone. The frozen check
builds a netlist from its start and stops on one without cells::

    ERROR frozen  0 of 1 items passed, 49 s
          error run: .../signoff/acct_partition/frozen/start.v holds no cell in acct_partition

``signoff/pending`` lists the check at both levels with a reason that starts
with ``tool:``. Without the release bars the command takes that row, and both
levels gave ``SIGNOFF OPEN`` with nothing else open (run ``speed-4``). With
the release bars a pending row is an error, so the partition fails on the
frozen check, and the top on the frozen check and on ``levels``, which reads
the partition's verdict. Every other check of the command passed at both
levels, the record check among them (21 and 24 figures within 2% of
``runs/signoff.csv``). The project's outline check compares each level's
outline, ports, pin shapes and pin order with the same extracts, and passed
(17 items). The release target collected the hand-off and then failed, as it
must when the sign-off fails.

The lock check had nothing to compare in the clean checkout, which has no
lock folder beside it, and passed in the working tree of run ``speed-4``. The final DEFs of both levels are the same, byte for byte,
as those of run ``speed-4``.

Checks that did not apply
-------------------------

=============== =============== ===============================================
check           level           reason in the report
=============== =============== ===============================================
antenna         both            the kit has no antenna rules
rebuilt         both            no ``[[rebuilt]]`` view is listed
levels          partition       no macro is a hardened block with a GDS and no
                                netlist (the partition holds only SRAMs)
faults          both            no ``[[fault]]`` is listed for this run
=============== =============== ===============================================

Figures against release 1.2
---------------------------

The release run rebuilt, byte for byte, the layouts that run ``speed-4``
signed off with ``--record``, and the record check held its figures to
``runs/signoff.csv``.

=============================== ============================ ============================
figure                          release 2.0 (833 ps)         release 1.2 (909 ps)
=============================== ============================ ============================
partition setup at SS           +70.7 ps                     +53.1 ps
partition hold at FF            +7.4 ps                      +5.5 ps
top setup at SS                 +26.5 ps                     +11.6 ps
top hold at FF                  +12.1 ps                     +11.7 ps
flat setup, hold (own check)    +17.3 ps, +8.0 ps            +2.8 ps, +8.7 ps
shift setup at SS               partition +5,750 ps, top     partition +5,712 ps, top
                                +1,398 ps                    +1,426 ps
clock latency at SS             partition 213.0 ps, top      partition 236.4 ps, top
                                444.1 ps                     466.4 ps
clock skew                      partition 32.6 ps, top       partition 42.2 ps, top
                                62.6 ps                      57.3 ps
port-register skew              partition 17.6 ps, top       partition 16.3 ps, top
                                37.6 ps                      42.5 ps
``VDD`` drop                    0.35% + 1.60% = 1.94%        0.38% + 1.56% = 1.94%
``VSS`` drop                    0.32% + 1.18% = 1.50%        0.30% + 0.88% = 1.18%
power                           partition 18.36 mW, block    partition 16.82 mW, block
                                86.39 mW                     79.65 mW
leakage, block                  3.36 mW at SS, 2.78 mW at    not reported
                                TT
SLVT share                      partition 2.6%, top 8.3%     partition 1.8%, top 7.0%
LVT share                       partition 5.1%, top 13.7%    partition 4.5%, top 12.3%
placed cells, no spares         partition 27,155, top 23,455 partition 27,207, top 24,180
spare cells                     partition 294, top 266       none
partition utilization           53.43%, 53.25% without       53.24%
                                spares
=============================== ============================ ============================

The power rose by 8.5% with the clock, almost all of it in the SRAMs and
register files (81.49 mW of the block's 86.39 mW, against 75.13 mW), whose
Liberty charges every clock edge. Leakage at SS is about 1.2 times that at
TT for the block, because 2.71 mW of it is the macros' typical-only figure,
and about 8 times for the standard cells alone (0.65 and 0.08 mW).

Worst paths
-----------

Sign-off's worst setup paths at SS and hold paths at FF in ``func``, with the
flat check's reading of the same endpoint where it has one.

=========== ============================================================= ========= =========
level       path                                                          sign-off  flat
=========== ============================================================= ========= =========
partition   ``g_bank[3].u_rmw/selected_bytes[0]`` to ``history_bytes[1]``  +70.7 ps  \-
            ``[61]`` (forwarding add)
partition   ``u_lane_input/lane_index_q[1]`` to a queue entry's gate       +71.2 ps  \-
partition   hold, ``selected_bytes[34]`` to ``history_bytes[1][27]``       +7.4 ps   \-
top         ``u_compactor/sum_group_total[1]`` to ``emit_offset[297]``     +26.5 ps  +17.3 ps
top         ``u_core_ctl/corr_count[2]`` to ``u_ctl_port/at_limit``        +81.6 ps  +84.3 ps
top         hold, ``u_core_ctl/command_error`` to ``result_packets[0]``    +12.1 ps  \-
=========== ============================================================= ========= =========

In ``shift`` the worst setup paths are the partition's port inputs
(+5,750 ps) and the top's ``ctl_rst_n`` to ``s_axi_bvalid`` through the
reset bypass (+1,398 ps). Hold in ``shift`` equals hold in ``func`` at both
levels, on the same paths. The flat check's worst paths across the
partitions' pins are +81.8 ps out of them and +125.9 ps into them (a scan
input, which carries no traffic in ``func``; +137.1 ps on data).

Compare points left to random cycles
------------------------------------

=============== ======= ============================================= ===================================
level           points  which                                         covered by
=============== ======= ============================================= ===================================
partition       64 of   ``g_bank[*].u_rmw.encoded_check[*]``, the     the equivalence checker's proof of
                16,864  ECC check bits of the write word              the synthesized partition against
                                                                      its RTL (``make equiv-acct_partition``)
top             1 of    ``u_compactor.emit_remaining[5]``             the proof of the synthesized top
                11,386                                                (``make equiv-ambleside_acct``)
=============== ======= ============================================= ===================================

Each rests on 20,000 random cycles in the sign-off's ``rtl`` check, which
passed. The sign-off's ``equiv`` check proves each routed netlist equal to
its synthesized one at every register, and the checker's proof takes the
synthesized netlist to the RTL, so together they cover these points.

Added cells by class
--------------------

``make added-cells`` on the final layouts of run ``speed-4``, which the
release rebuilt. Release 1.2's figures are release 1.1's layouts (runs
``signoff-part-4`` and ``signoff-top-5``, run record Top clock plan) with the
ECO's 798 cells at the top.

=========================== ================ ================ ================ ================
class                       partition 2.0    partition 1.2    top 2.0          top 1.2
=========================== ================ ================ ================ ================
hold buffers                3,999            3,679            2,570            2,673
repeaters                   1,357            1,320            5,820            \-
logic rebuilt by repair     257              1,423            48               \-
clock tree                  284              222              200              \-
spare cells                 294              0                266              0
placed, without spares      27,155           27,207           23,455           24,180
=========================== ================ ================ ================ ================

The partition's hold buffers are 2,972 at the SRAM inputs (253 um2), 743 on
the scan chains and 284 on paths from ports and between registers. The top's
are 785 between ``clk`` and ``ctl_clk``, 582 at the FIFO register-file
inputs, 571 from input ports, 564 between registers and 68 on the scan
chains. The targets that release 1.1 left open stay open, without spares:
2,570 top hold buffers against at most 2,300, 23,455 placed cells of the top
against at most 22,500, and 132,075 for the block against at most 131,000.
All three are closer than in release 1.2. Threshold swaps are counted in the
shares above: the partition has 161 more LVT and 239 more SLVT cells than in
release 1.2, and the top 283 more LVT and 280 more SLVT.

Hand-off
--------

``build/handoff/acct_partition`` and ``build/handoff/ambleside_acct`` hold 22
files each, listed with their checksums in each ``MANIFEST.txt``: the GDS,
LEF and netlist, the SPEF and Liberty at SS, TT and FF, an SDC for each mode
and corner that the timer wrote and a fresh session read back (the readback
matched the sign-off's slack, ``timing.txt``), the source constraints, the
cell list, the audit and the sign-off's figures and verdict
(``signoff.txt``, which says FAIL for the reason above). The Liberty views
are marked as estimates, because the SRAMs and register files have typical
views only. The top's views time each partition by the partition's views of
the same build.
