Release 3.0
===========

Release 3.0 is built from commit ``d76a65f`` by one ``make release`` in a
new checkout with an empty build folder (run ``release-3.0``, 98 min 39 s on 15 cores).
The sign-off command gave ``SIGNOFF PASS`` with the release bars at both
levels::

    signoff run signoff/acct_partition.toml -j 6 --release
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS acct_partition: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff run signoff/ambleside_acct.toml -j 6 --release
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ambleside_acct: 30 passed; not applicable: lock, antenna, rebuilt, faults

The project's own steps of ``make signoff`` passed in the same run (``signoff:
every level and check passed``): the equivalence proofs of both synthesized
netlists against their RTL (``EQUIVALENT``), the bump sources against the
top's mesh, the six power runs with their class tables (each adding up to
its run's ``power_mw``), the macro power check and its self-test, the power
bench's five runs on the partition's synthesized and final netlists from
random starts (``gatesim``, 10 of 10), the audit of both final netlists,
flat timing, the scan shift through all 35 chains, the four-state check
(49 items), the outline, the spare inventory, the leakage report and the
self-tests of the checks. ``make handoff`` then wrote 21 files for each
level, with a manifest of commit ``d76a65f`` and a clean tree::

    release: both levels signed off with the release bars, hand-off collected
    exit 0 after 5919 s

Every figure equals that of the record build at the same commit (run
``p30-record``, whose figures ``runs/signoff.csv`` holds), so the record
check passed with no change.

What did not apply: ``lock`` has no locked copy in a new checkout outside
the project's own tree, so nothing was compared there; the lock check
passed in the working tree at the same commit. ASAP7 has no antenna rules.
No view is rebuilt from committed sources, and no fault of the project's own
is listed. At the partition, ``levels`` has no hardened block below it.

Power by load
-------------

The power runs of ``make power`` in the same build, against run
``power-baseline-2.1`` (record Power baseline of release 2.1), in mW at TT.
The top's runs charge each partition its figure at the same load and each
register file 1 mW on top of its Liberty.

======== ============= ============= ============ ============ ================ ========
load     partition 2.1 partition 3.0 block 2.1    block 3.0    3.0 without the  target
                                                               IR charge
======== ============= ============= ============ ============ ================ ========
idle     16.785        2.027         75.832       16.334       11.334           25%: met
                                                  (21.5%)                       at 21.5%
quarter  18.264        7.384         85.072       41.126       36.126           50%: met
                                                  (48.3%)                       at 48.3%
full     21.673        20.176        111.065      104.720      99.720           95%: met
                                                  (94.3%)                       at 94.3%
======== ============= ============= ============ ============ ================ ========

The README gives each class. At full load the partition saves 1.50 mW: the
history ring 0.8 mW, the SRAMs 0.52 mW in the slots that the traffic window
leaves empty, the tree 0.31 mW and the gated groups the rest, less 0.19 mW
more logic for the ring's muxes. The top's own power fell by 0.36 mW: its
registers draw 0.43 mW less behind the new gates, and its tree, grown from
172 to 264 cells with them, 0.14 mW more. The macro
power check read each SRAM at 3.22 to 3.27 mW and each register file at
3.07 mW (2.07 mW of Liberty and the 1 mW charge), so no shortfall is
charged.

Worst paths
-----------

=============== ====== ========== ================================================================
level           check  slack      path
=============== ====== ========== ================================================================
acct_partition  setup  +85.5 ps   ``u_lane_input/lane_index_q[1]`` to the clock gate of queue
                                  entry 8 of bank 2
acct_partition  hold   +8.0 ps    ``scan_in[4]`` to ``g_bank[1].u_sched/sweep_done``
ambleside_acct  setup  +37.3 ps   ``u_compactor/sum_group_total[7]`` to
                                  ``u_compactor/emit_offset[307]``
ambleside_acct  hold   +7.6 ps    ``desc_len[7]`` to ``u_desc_fifo/input_data[267]``
=============== ====== ========== ================================================================

In shift the partition has +5,768 ps of setup and the top +1,490 ps. The flat check, both levels timed at once with each
partition instance's own netlist and parasitics, reads +30.7 ps of setup at
SS and +10.0 ps of hold at FF (+42.4 and +9.7 ps in release 2.1).

Against release 2.1
-------------------

=============================== ====================== ======================
figure                          release 2.1            release 3.0
=============================== ====================== ======================
partition setup, hold           +96.4 ps, +9.2 ps      +85.5 ps, +8.0 ps
top setup, hold                 +49.2 ps, +7.8 ps      +37.3 ps, +7.6 ps
partition hold buffers          3,476 (285 um2), 2,637 2,191 (183 um2), 1,454
                                at the SRAM inputs     at the SRAM inputs
top hold buffers                1,432                  1,331
partition utilization           53.2%                  53.3%
clock insertion at SS (flow),   213.6, 412.4 ps        239.3, 433.4 ps
partition and top
clock skew (sign-off),          33.4, 28.7 ps          35.1, 45.7 ps
partition and top
port-register skew              17.1, 19.3 ps          14.5, 25.6 ps
``VDD`` drop, partition and top 0.35%, 1.63%           0.30%, 2.49%
``VSS`` drop, partition and top 0.33%, 1.21%           0.29%, 1.38%
mutants caught, partition       30 of 30, 19 of 20     28 of 30, 20 of 20
mutants caught, top             29 of 30, 18 of 20     29 of 30, 18 of 20
=============================== ====================== ======================

The hold buffers at the SRAM inputs fell by 1,183, because the SRAM's gate
stands three levels above the nearest register leaf, so the SRAM's edge
leads its input registers by more than release 2.1's buffer did (finding
P5). The partition's hold buffers are now under the plan's 200 um2. The
trees are deeper by the gates in front of the SRAMs and the new gated
groups, so insertion and the sign-off's skew figure rose; the tree
builder's bounds of 30 and 45 ps are still set, and the skew figure is
listed as open in the README.

What was not run or not met
---------------------------

Leakage at SS and TT, 3.560 and 2.816 mW for the block, is above release
2.1's 3.513 and 2.809 mW, so that target is missed. The SRAMs and register
files give 2.707 mW of it at every corner, and the cells the rest: the
ring's muxes and the new gates add cells, and the top holds more SLVT and
LVT cells than before. On the routed partition the resizer's own power
recovery (``repair_timing -setup -recover_power 100``, run by hand in a
scratch session) took all of its changes back, as they saved nothing
without costing slack, and the leakage stayed at 0.682 mW at SS. A swap of
threshold by slack, in a second scratch session on the same database, took
the 1,198 SLVT logic cells whose pins had more than 60 ps of setup slack at
SS to their LVT twins, which share the pin shapes, so no wire changes.
Leakage at SS fell to 0.619 mW, flow setup at SS from +75.7 to +49.6 ps,
and hold at FF stayed at +10.0 ps. For four partitions that is 0.25 mW, more
than the 0.047 mW of the miss. It is not in this release: it changes the
partition's views and so the top's placement, and it needs a stage of the
flow and a new release. Release 3.0.1 adds that stage (record Release
3.0.1).

The power figures rest on the typical-only views of the SRAMs and register
files and leave glitch power out. ``make power-baseline`` measured release
2.1 on the build folder of run ``release-2.1``; its own rebuild of commit
``689a1a9`` was not run. The top's ``VDD`` drop stands 0.01% under its
share. The two surviving mutants of the partition's draw are caught only by
the power bench, which the partition's configuration does not draw with.
