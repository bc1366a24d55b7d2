Release 3.0.1
=============

Release 3.0 met every power target but one: its leakage at SS and TT, 3.560
and 2.816 mW for the block, stood above release 2.1's 3.513 and 2.809 mW.
Release 3.0.1 closes that. It keeps release 3.0's RTL, constraints and
floorplan and adds one flow stage at both levels, ``vt_swap``, between the
ECO stage and fill (Specification, section Threshold voltage).

.. image:: ../doc/images/ambleside_acct_routed.png
   :width: 360

Leakage
-------

Three attempts were made on the partition. The first two ran by hand on
release 3.0's routed partition and are described in the record Release 3.0.
The resizer's own power recovery took all of its changes back and saved
nothing. A swap of every SLVT logic cell with more than 60 ps of setup slack
at SS to its LVT twin took the partition from 0.682 to 0.619 mW at SS with
+49.6 ps of flow setup left, but it was not in the flow. The third attempt
is that swap as a stage of the flow, run on both levels in every build.

Cells are judged one at a time on the timing left by the swaps before them,
so a path loses at most one cell's step below 60 ps. A swapped cell whose
pins then fall under 30 ps takes its SLVT master back (none did). The twins
share outline and pins, so no wire moves. Registers, clock gates, the clock
network and spares are left alone. On the record build (commit ``0f5c746``,
run ``vt-record``) the stage reported::

    acct_partition  vt_swap: 1198 cells SL to L, 0 taken back; kept: slack 107
    acct_partition  vt_swap: leakage at ss 0.6820 -> 0.6192 mW, setup 75.7 -> 49.6 ps,
                    hold 10.0 -> 10.0 ps, limit violations 0 -> 0
    ambleside_acct  vt_swap: 1754 cells SL to L, 0 taken back; kept: slack 239
    ambleside_acct  vt_swap: leakage at ss 0.8457 -> 0.7437 mW, setup -23.9 -> -23.9 ps,
                    hold 10.2 -> 10.2 ps, limit violations 0 -> 0

The top's -23.9 ps is the flow-only path from ``scan_mode`` to
``desc_ready``, which the stage does not touch. With the take-back step
removed and both margins at 0 ps, in a scratch session on release 3.0's
partition, the stage swapped 1,304 cells and stopped on its setup guard at
-4.1 ps. With the take-back step in place and both margins at 0 ps it swapped
1,303 cells for 0.613 mW and +4.7 ps, so the 60 ps margin gives up only
0.007 mW a partition.

The project's leakage report (``make report-leakage``, both final
netlists, every cell's Liberty at the corner):

=================== =========== =========== ===========
level and corner    release 2.1 release 3.0 release 3.0.1
=================== =========== =========== ===========
partition, SS       \-          0.682 mW    0.619 mW
partition, TT       \-          0.537 mW    0.525 mW
block, SS           3.513 mW    3.560 mW    3.217 mW
block, TT           2.809 mW    2.816 mW    2.755 mW
=================== =========== =========== ===========

The SRAMs and register files give 2.707 mW of each block figure at every
corner. The cells' own leakage at SS fell from 0.853 to 0.510 mW.

The release
-----------

Release 3.0.1 is built from commit ``847df03`` by one ``make release`` in a
new checkout beside the locked limits, with an empty build folder (run
``release-3.0.1``, 108 min 25 s on 15 cores). The sign-off command gave
``SIGNOFF PASS`` with the release bars at both levels::

    signoff run signoff/acct_partition.toml -j 6 --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS acct_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff run signoff/ambleside_acct.toml -j 6 --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ambleside_acct: 31 passed; not applicable: antenna, rebuilt, faults

The project's own steps of ``make signoff`` passed in the same run
(``signoff: every level and check passed``): the equivalence proofs of both
synthesized netlists, the bump sources, the six power runs with their class
tables, the macro power check and its self-test, the power bench on the
partition's netlists (``gatesim``, 10 of 10), the audit of both final
netlists, flat timing, the scan shift through all 35 chains, the four-state
check, the outline, the spare inventory, the leakage report and the
self-tests of the checks. ``make handoff`` then wrote 21 files
for each level, with a manifest of commit ``847df03`` and a clean tree.

Every sign-off figure equals that of the record build (run ``vt-record``),
whose figures ``runs/signoff.csv`` holds, so the record check passed. The
lock check compared the locked limits, bench, model and design file and
passed. ASAP7 has no antenna rules, no view is rebuilt from committed
sources, no fault of the project's own is listed, and the partition has no
hardened block below it.

Power by load
-------------

In mW at TT, from ``make power`` in the same build. The top's runs charge
each partition its figure at the same load and each register file 1 mW on
top of its Liberty.

======== ============= ============== ============ ============ ============== ========
load     partition 3.0 partition      block 2.1    block 3.0    block 3.0.1    target
                       3.0.1
======== ============= ============== ============ ============ ============== ========
idle     2.027         2.011          75.832       16.334       16.108 (21.2%) 25%: met
quarter  7.384         7.361          85.072       41.126       40.864 (48.0%) 50%: met
full     20.176        20.142         111.065      104.720      104.452        95%: met
                                                                (94.0%)
======== ============= ============== ============ ============ ============== ========

The swap saves about 0.015 mW of leakage in each partition at TT and 0.025
mW in the top's own cells. The rest of the change comes from the top's new
placement and tree, whose clock tree draws 2.13 mW at full load against
2.25 mW.

Worst paths
-----------

From the hand-off sessions (``build/handoff/work/worst_paths.txt``):

=============== ====== ========== ================================================================
level           check  slack      path
=============== ====== ========== ================================================================
acct_partition  setup  +57.4 ps   ``g_bank[0].u_queue/tail[0]`` to the clock gate of queue entry
                                  4 of bank 0
acct_partition  hold   +8.0 ps    ``scan_in[4]`` to ``g_bank[1].u_sched/sweep_done``
ambleside_acct  setup  +33.4 ps   ``u_compactor/sum_group_total[1]`` to
                                  ``u_compactor/emit_remaining[7]``
ambleside_acct  hold   +7.5 ps    ``desc_bitstring[4]`` to ``u_desc_fifo/input_data[4]``
=============== ====== ========== ================================================================

The crossings at the top keep +59.2 ps from ``clk`` to ``ctl_clk``
(``u_core_ctl/corr_count[4]`` to ``u_ctl_port/at_limit``) and +123.5 ps
from ``ctl_clk`` to ``clk``. The partition's worst path was 28 ps thicker
before the swap, on another queue gate; the top's worst path keeps its SLVT
cells, which stood under the 60 ps margin.

In shift the partition has +5,755 ps of setup and the top +1,444 ps. The
flat check, with each partition instance's own netlist and parasitics,
reads +26.2 ps of setup at SS and +10.0 ps of hold at FF (+30.7 and +10.0 ps
in release 3.0).

Against release 3.0
-------------------

=============================== ====================== ======================
figure                          release 3.0            release 3.0.1
=============================== ====================== ======================
partition setup, hold           +85.5 ps, +8.0 ps      +57.4 ps, +8.0 ps
top setup, hold                 +37.3 ps, +7.6 ps      +33.4 ps, +7.5 ps
flat setup, hold                +30.7 ps, +10.0 ps     +26.2 ps, +10.0 ps
SLVT share, partition and top   5.0%, 8.9%             0.4%, 1.1%
LVT share, partition and top    9.2%, 13.5%            13.9%, 22.6%
partition hold buffers          2,191 (183 um2)        2,191 (183 um2)
top hold buffers                1,331                  1,690
clock insertion at SS (flow),   239.3, 433.4 ps        239.3, 421.9 ps
partition and top
clock skew (sign-off),          35.1, 45.7 ps          35.1, 32.1 ps
partition and top
port-register skew              14.5, 25.6 ps          14.5, 18.5 ps
``VDD`` drop, partition and top 0.30%, 2.49%           0.30%, 2.49%
``VSS`` drop, partition and top 0.29%, 1.38%           0.28%, 1.41%
spare cells at the top          266 (1.20%), farthest  266 (1.18%), farthest
                                cell 45.6 um           cell 48.0 um
=============================== ====================== ======================

The partition is release 3.0's layout up to the ECO stage, cell for cell,
because its inputs did not change. The top was placed and routed anew,
because the partition's timing views changed. Its ``clk`` tree is 11.5 ps
shorter and its skew figure fell from 45.7 to 32.1 ps, but it has 359 more
hold buffers (``make added-cells`` on both builds): 493 at the FIFO register
files' inputs against 284, 546 on paths between ``clk`` and ``ctl_clk``
against 419, and 102 between registers against 20, with fewer on paths from
the input ports (525 against 570) and on the scan chains (24 against 38).
They stay under the plan's 2,300. Its worst setup path is the compactor's
again, 3.9 ps thinner.

What was not run or not met
---------------------------

The power and leakage figures rest on the typical-only views of the SRAMs
and register files and leave glitch power out. The sign-off's clock skew in
the partition, 35.1 ps, stays above the tree builder's bound of 30 ps, as
in release 3.0. The top's ``VDD`` drop stands 0.015% under its 2.5% share.
The mutant survivors are those of release 3.0.
