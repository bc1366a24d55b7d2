Release 2.0
===========

Release 2.0 is commit ``8f650c0``: release 1.2's function closed at
1.2 GHz (``clk`` 833 ps, ``ctl_clk`` 1,666 ps), with the corrected-error
limit in the RTL, both levels implemented anew from synthesis to GDS, the
pins and outline of release 1.2, and islands of spare cells at both levels
(run record 1.2 GHz speed grade). Its hold repair buffers only the endpoints
under the margin (run record Hold repair without padding). The first build
of release 2.0, at commit ``12ba630`` (run ``release-2.0``), padded every
endpoint near the margin, and its figures are given below beside this
build's.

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
out. The run took 54 minutes 7 seconds on 15 cores (run ``release-2.0b``). It ended::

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
cell list, synthesis and layout     2 min 4 s
of both levels
sign-off of the partition           12 min 10 s
sign-off of the top                 23 min 11 s
bump sources, equivalence proofs,   16 min 42 s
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
levels gave ``SIGNOFF OPEN`` with nothing else open (run ``hold-final``). The
check was run again with sign-off command 1.6d before this release, on the
same extract, and stopped with the same error. With
the release bars a pending row is an error, so the partition fails on the
frozen check, and the top on the frozen check and on ``levels``, which reads
the partition's verdict. Every other check of the command passed at both
levels, the record check among them (21 and 24 figures within 2% of
``runs/signoff.csv``). The project's outline check compares each level's
outline, ports, pin shapes and pin order with the same extracts, and passed
(17 items). The release target collected the hand-off and then failed, as it
must when the sign-off fails.

The lock check had nothing to compare in the clean checkout, which has no
lock folder beside it, and ``signoff lock`` passed on the same locked files
in the working tree. The final DEFs of both levels are the same, byte for
byte, as those of run ``hold-final``, and so are all sign-off figures.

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

The release run rebuilt, byte for byte, the layouts that run ``hold-final``
signed off with ``--record``, and the record check held its figures to
``runs/signoff.csv``. The middle column is the first build of release 2.0
(run ``release-2.0``, commit ``12ba630``).

=============================== ==================== ==================== ====================
figure                          release 2.0,         release 2.0, first   release 1.2
                                ``release-2.0b``     build (833 ps)       (909 ps)
=============================== ==================== ==================== ====================
partition setup at SS           +96.4 ps             +70.7 ps             +53.1 ps
partition hold at FF            +9.2 ps              +7.4 ps              +5.5 ps
top setup at SS                 +49.2 ps             +26.5 ps             +11.6 ps
top hold at FF                  +7.8 ps              +12.1 ps             +11.7 ps
flat setup, hold (own check)    +42.4 ps, +9.8 ps    +17.3 ps, +8.0 ps    +2.8 ps, +8.7 ps
shift setup at SS               partition +5,770 ps, partition +5,750 ps, partition +5,712 ps,
                                top +1,449 ps        top +1,398 ps        top +1,426 ps
clock latency at SS             partition 213.3 ps,  partition 213.0 ps,  partition 236.4 ps,
                                top 441.2 ps         top 444.1 ps         top 466.4 ps
clock skew                      partition 33.4 ps,   partition 32.6 ps,   partition 42.2 ps,
                                top 28.7 ps          top 62.6 ps          top 57.3 ps
port-register skew              partition 17.1 ps,   partition 17.6 ps,   partition 16.3 ps,
                                top 19.3 ps          top 37.6 ps          top 42.5 ps
``VDD`` drop                    0.35% + 1.63% =      0.35% + 1.60% =      0.38% + 1.56% =
                                1.97%                1.94%                1.94%
``VSS`` drop                    0.33% + 1.21% =      0.32% + 1.18% =      0.30% + 0.88% =
                                1.54%                1.50%                1.18%
power                           partition 18.37 mW,  partition 18.36 mW,  partition 16.82 mW,
                                block 86.34 mW       block 86.39 mW       block 79.65 mW
leakage, block                  3.51 mW at SS,       3.36 mW at SS,       not reported
                                2.81 mW at TT        2.78 mW at TT
SLVT share                      partition 5.1%,      partition 2.6%,      partition 1.8%,
                                top 7.4%             top 8.3%             top 7.0%
LVT share                       partition 7.0%,      partition 5.1%,      partition 4.5%,
                                top 12.3%            top 13.7%            top 12.3%
placed cells, no spares         partition 26,828,    partition 27,155,    partition 27,207,
                                top 21,923           top 23,455           top 24,180
spare cells                     partition 294,       partition 294,       none
                                top 266              top 266
partition utilization           53.24%, 53.06%       53.43%, 53.25%       53.24%
                                without spares       without spares
=============================== ==================== ==================== ====================

The power rose by 8.4% with the clock, almost all of it in the SRAMs and
register files (81.56 mW of the block's 86.34 mW, against 75.13 mW), whose
Liberty charges every clock edge. Leakage at SS is about 1.25 times that at
TT for the block, because 2.71 mW of it is the macros' typical-only figure,
and about 8 times for the standard cells alone (0.81 and 0.10 mW). The
partition's setup margin costs SLVT cells, whose leakage raised the
standard cells' share from 0.65 mW at SS in the first build.

Worst paths
-----------

Sign-off's worst setup paths at SS and hold paths at FF in ``func``, with the
flat check's reading of the same endpoint where it has one.

========= ============================================================ ========= ========
level     path                                                         sign-off  flat
========= ============================================================ ========= ========
partition ``g_bank[1].u_queue/tail[0]`` to entry 4's clock-gate enable +96.4 ps  \-
partition the forwarding add, worst ``history_bytes`` endpoint         +146.4 ps \-
          (``g_bank[2].u_rmw/history_bytes[1][58]``)
partition hold, ``g_entry[9].stored[6]`` to ``g_entry[3].stored[11]``  +9.2 ps   \-
          (scan input)
top       ``u_compactor/sum_group_total[0]`` to ``emit_offset[304]``   +49.2 ps  +42.4 ps
top       ``u_core_ctl/corr_count`` to ``u_ctl_port/at_limit``         +169.4 ps \-
top       hold, ``desc_bitstring[181]`` to ``input_data[181]``         +7.8 ps   \-
top       hold, ``desc_bitstring[22]`` to ``input_data[22]``           +7.9 ps   +9.8 ps
========= ============================================================ ========= ========

The flat check reads the compactor's path 6.8 ps below the top's sign-off,
and the descriptor input's hold 1.9 ps above it. Its worst hold endpoint is
``input_data[22]``, so its reading of ``input_data[181]`` is at least
+9.8 ps. In ``shift`` the worst setup paths are the partition's
``rsp_data[21]`` output (+5,770 ps) and the top's ``ctl_rst_n`` to
``s_axi_wready`` through the reset bypass (+1,449 ps). Hold in ``shift``
equals hold in ``func`` at both levels, on the same paths. The flat check's
worst paths across the partitions' pins at SS are +129.0 ps out of them
(``u_part3`` response data into the core control) and +133.7 ps into them
(a command bank register of ``u_core_ctl``).

Compare points left to random cycles
------------------------------------

=============== ======= ============================================= ===================================
level           points  which                                         covered by
=============== ======= ============================================= ===================================
partition       64 of   ``g_bank[*].u_rmw.encoded_check[*]``, the     the equivalence checker's proof of
                16,864  ECC check bits of the write word              the synthesized partition against
                                                                      its RTL (``make equiv-acct_partition``)
top             2 of    ``u_compactor.emit_remaining[5]`` and         the proof of the synthesized top
                11,386  ``emit_remaining[8]``                         (``make equiv-ambleside_acct``)
=============== ======= ============================================= ===================================

Each rests on 20,000 random cycles in the sign-off's ``rtl`` check, which
passed. The sign-off's ``equiv`` check proves each routed netlist equal to
its synthesized one at every register, and the checker's proof takes the
synthesized netlist to the RTL, so together they cover these points.

Added cells by class
--------------------

``make added-cells`` on the final layouts of run ``hold-final``, which the
release rebuilt. Release 1.2's figures are release 1.1's layouts (runs
``signoff-part-4`` and ``signoff-top-5``, run record Top clock plan) with the
ECO's 798 cells at the top.

=========================== ================ ================ ================ ================
class                       partition 2.0    partition 1.2    top 2.0          top 1.2
=========================== ================ ================ ================ ================
hold buffers                3,476            3,679            1,432            2,673
repeaters                   1,561            1,320            5,450            \-
logic rebuilt by repair     256              1,423            63               \-
clock tree                  284              222              172              \-
spare cells                 294              0                266              0
placed, without spares      26,828           27,207           21,923           24,180
=========================== ================ ================ ================ ================

The partition's hold buffers are 2,637 at the SRAM inputs (220 um2), 634 on
the scan chains and 205 on paths from ports and between registers. The top's
are 530 from input ports, 428 at the FIFO register-file inputs, 414 between
``clk`` and ``ctl_clk``, 33 between registers and 27 on the scan chains. The
first build of release 2.0 had 3,999 and 2,570 (run record Hold repair
without padding). The targets that release 1.1 left open are met, without
spares: 1,432 top hold buffers against at most 2,300, 21,923 placed cells of
the top against at most 22,500, and 129,235 for the block against at most
131,000. Threshold swaps are counted in the shares above: the partition has
658 more LVT and 893 more SLVT cells than in release 1.2, and the top 241
fewer LVT and 42 fewer SLVT.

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

Each ``MANIFEST.txt`` of this release lists a tool named ``so`` as not run.
The manifest script took a line of prose in ``tools/README.rst`` that starts
with "so" and a literal for a row of its version table. It now reads only
the table under the Versions heading (commit ``a188891``). The
hand-off files and their checksums are not affected, and the first build of
release 2.0 had the same line.
