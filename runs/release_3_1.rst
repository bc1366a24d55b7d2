Release 3.1
===========

Release 3.1 adds a rectangular top for the router's second chip beside
release 3.0.1's L. The rectangle has the L's RTL, constraints, hardened
partition and synthesized top netlist, and a floorplan of its own
(Specification, section Rectangular derivative): the partitions in two rows
of two, the upper row mirrored about x, both facing an 11.880 um middle
channel, and the top's logic in a 34.128 um column on the west, in 247.968 x
379.080 um. Its first trials are recorded in Rectangular top: first trials.

.. image:: ../doc/images/ambleside_acct_rect_routed.png
   :width: 360

The release
-----------

Release 3.1 is built from commit ``6a92140`` by one ``make release``
in a new checkout beside the locked limits, with an empty build folder (run
``release-3.1``, 172 min 43 s on 15 cores). The sign-off command gave
``SIGNOFF PASS`` with the release bars for the partition, the L top and the
rectangle::

    signoff run signoff/acct_partition.toml -j 6 --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS acct_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff run signoff/ambleside_acct.toml -j 6 --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ambleside_acct: 31 passed; not applicable: antenna, rebuilt, faults
    signoff run signoff/ambleside_acct_rect.toml -j 6 --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ambleside_acct-rect: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own steps of ``make signoff`` passed in the same run
(``signoff: every level and check passed``): the equivalence proofs of both
synthesized netlists (the two tops share one), the bump sources of both
tops, the nine power runs with their class tables, the macro power check
and its self-test, the power bench on the partition's netlists, the audit
of the three final netlists, flat timing and the scan shift through all 35
chains with each top, the four-state check, the L's outline, the
rectangle's floorplan check, the spare inventories, the leakage report and
the self-tests of the checks. ``make handoff`` then wrote the hand-off of
each level, the rectangle's in ``build/handoff/ambleside_acct_rect`` with
files named ``ambleside_acct`` and a manifest that names it the rectangular
top of the router's second chip.

The three final DEFs are byte for byte those of the builds before them: the
partition's and the L's equal release 3.0.1's (run ``release-3.0.1``), and
the rectangle's equals that of its record build (run ``rect-record``), and
the record check found every main figure within 2% of ``runs/signoff.csv``
at every level. The lock check compared the locked
limits, bench, model and design file and passed. The rectangle's
configuration includes its own locked limits, which the check matched.

The rectangle against the L
---------------------------

Sign-off figures are the command's own at SS (setup) and FF (hold), with
extracted parasitics and 5% OCV. Flat figures come from the project's flat
timing check, which times both levels at once with each partition
instance's own netlist and parasitics. Insertion is the mean ``clk``
arrival at the top's registers, from the flow's finish stage and from the
sign-off's ``clock_latency_ns``. Power is at TT, each partition charged its
own figure at the same load and each register file 1 mW on top of its
Liberty.

=================================== ========================== ==========================
figure                              rectangle                  L
=================================== ========================== ==========================
top setup, hold (sign-off)          +17.4 ps, +9.2 ps          +33.4 ps, +7.5 ps
flat setup at SS, hold at FF        +9.8 ps, +9.3 ps           +26.2 ps, +10.0 ps
shift setup, hold                   +1,622.8 ps, +9.2 ps       +1,444.4 ps, +7.5 ps
``clk`` insertion at SS, flow       358.0 ps                   421.9 ps
``clk`` insertion at FF, flow       209.4 ps                   243.9 ps
clock latency (sign-off)            389.9 ps                   461.4 ps
clock skew (sign-off)               35.3 ps                    32.1 ps
port-register skew                  15.7 ps                    18.5 ps
partition clock pins at SS, flow    110.0 to 114.4 ps          185.3 to 190.3 ps
hold buffers, all                   1,335 (113.8 um2)          1,690 (141.8 um2)
  between ``clk`` and ``ctl_clk``   276                        546
  FIFO register-file inputs         208                        493
  from input ports                  570                        525
  register to register              227                        102
  scan chains                       54                         24
top's own ``VDD`` drop              1.38% at ``g_macro[2]``    2.485% at ``g_macro[4]``
top's own ``VSS`` drop              1.87% at ``g_macro[2]``    1.41%
top's placed instances (sign-off)   22,023                     22,754
spare cells                         209 (0.96%), farthest 48.1 266 (1.18%), farthest 48.0
                                    um                         um
SLVT and LVT share of the top       1.2%, 20.0%                1.1%, 22.6%
leakage of the block, SS and TT     3.215 and 2.755 mW         3.217 and 2.755 mW
wire length of the top              200,480 um                 220,002 um
=================================== ========================== ==========================

Power by class
~~~~~~~~~~~~~~

In mW at TT, from ``make power`` in the release build. The partition's
own figures, charged to each of the four, are 2.011, 7.361 and 20.142 mW,
as in release 3.0.1.

========================= ======== ======== ======== ======== ======== ========
class                     idle     idle     quarter  quarter  full     full
                          rect     L        rect     L        rect     L
========================= ======== ======== ======== ======== ======== ========
partitions, charged (4)   8.042    8.042    29.446   29.446   80.569   80.569
register files, Liberty   0.000    0.000    0.000    0.000    9.732    9.721
  and switching
register files' IR charge 5.000    5.000    5.000    5.000    5.000    5.000
register clock and data   1.424    1.393    2.679    2.627    4.143    4.102
clock tree                0.989    1.001    1.333    1.374    2.048    2.134
clock gates               0.014    0.013    0.053    0.031    0.118    0.064
logic and buffers         0.000    0.000    1.596    1.728    1.902    2.204
leakage, top's own        0.660    0.660    0.658    0.658    0.657    0.657
block                     16.128   16.108   40.765   40.864   104.170  104.452
against release 2.1       21.3%    21.2%    47.9%    48.0%    93.8%    94.0%
target                    25%      25%      50%      50%      95%      95%
========================= ======== ======== ======== ======== ======== ========

At full load the rectangle's logic and buffers draw 0.30 mW less and its
clock tree, 225 cells against 241, 0.09 mW less. Its clock gates draw 0.05
mW more and its registers 0.04 mW more, which was not traced to a cause.
The classes are the power check's own figures, read by
``scripts/power_classes.py``.

The clock trees
---------------

Both tops are built by the same tree stage, with the tree builder's skew
bound of 45 ps, the FIFO register files' gates fed from the register tree and
``ctl_clk`` matched to ``clk`` at the root. The partitions' clock pins all
face the middle channel, and the trunk to them runs east along it from the
root at the west pins: the root buffer stands at (0.1, 193.9 um) and its
first branch buffer in the channel at (100.2, 188.7 um).
Each partition's clock pin is a sink that the tree
drives early by the partition's own insertion (239.3 ps at SS): the pins
see 110.0 to 114.4 ps at SS against 346.0 ps at the top's registers in the
same session, 234 ps apart, and 185.3 to 190.3 ps against 413.0 ps in the
L. The rectangle's ``clk`` tree is 63.9 ps shorter at SS than the L's in the
flow's timing (72 ps in the sign-off's). Its registers stand nearer the
``clk`` pin: measured from the pin, half of them lie within 57.5 um
(Manhattan distance) and the farthest at 219.9 um, against 89.5 and 372.9
um in the L.

The shorter tree needs fewer hold buffers on the crossings between ``clk``
and ``ctl_clk`` (276 against 546) and at the FIFO register files' inputs
(208 against 493), which now face their input registers across the column.
The register-to-register count grew from 102 to 227, all of them inside
the compactor: 143 behind ``count_zeros`` (102 in the L), and 78 behind
``sum_bits``, whose worst hold path (+9.2 ps) is the rectangle's worst.

The sign-off's skew figure, 35.3 ps, stands under the bound. The worst
setup path of the rectangle is the compactor's, as in the L, and it loses
44.9 ps to the tree: its launching register is clocked at 395.9 ps and its
capturing one at 351.0 ps.

Worst paths
-----------

From the hand-off sessions (``build/handoff/work/worst_paths.txt``):

==================== ====== ========== ================================================================
level                check  slack      path
==================== ====== ========== ================================================================
rectangle            setup  +17.4 ps   ``u_compactor/sum_group_total[6]`` to
                                       ``u_compactor/emit_remaining[7]``
rectangle            hold   +9.2 ps    ``u_compactor/sum_bits[50]`` to ``u_compactor/emit_zeros[50]``
rectangle, crossing  setup  +64.3 ps   ``u_core_ctl/corr_count[3]`` to ``u_ctl_port/at_limit``
                                       (``clk`` to ``ctl_clk``)
rectangle, crossing  setup  +87.5 ps   ``u_ctl_port/uncorr_count_clear`` to
                                       ``u_core_ctl/last_fail_id[7]`` (``ctl_clk`` to ``clk``)
L                    setup  +33.4 ps   ``u_compactor/sum_group_total[1]`` to
                                       ``u_compactor/emit_remaining[7]``
L                    hold   +7.5 ps    ``desc_bitstring[4]`` to ``u_desc_fifo/input_data[4]``
==================== ====== ========== ================================================================

The port paths, in the flat check's session at SS: descriptor inputs +89.9
ps (L +72.8), ``desc_ready`` +124.3 ps (L +88.5), AXI inputs +284.6 ps (L
+149.5) and AXI and ``irq`` outputs +246.7 ps (L +229.8). The flat check's
worst setup path is the compactor path above, +9.8 ps.

IR drop
-------

The sign-off's ``ir`` check of the rectangle in the full-load traffic window
reads 1.38% on ``VDD`` and 1.87% on ``VSS``, both worst at the supply pin of
the third FIFO register file (``g_macro[2]``, x = 28.9 um, y = 149.9 um).
With the partition's 0.30% and 0.28% the block reads 1.68% and 2.15%,
within 3%. The register files stand under the column's ``VDD`` bump column
and each straddles a ``VSS`` bump row (x = 24.768 to 33.128 um), so their
``VDD`` drop is well under the L's 2.485%. ``VSS`` has no bump in the column
and its current runs east to the bumps at x = 50 um over the west
partitions, which gives the 1.87%. The M8 and M9 pitches stay the L's
(8.64 and 6.0 um), set from the map before the tree (1.33% and 1.79% at the
same pin, run record Rectangular top: first trials), and the tree adds
0.05% and 0.08%. On ``VSS`` 0.63% of the top's share is left.

``VDD`` (left) and ``VSS`` (right), worst drop of each 2 um bin, blue for
none and red for the worst bin of each net, drawn by ``scripts/ir_map.py``
from the sign-off's voltage tables:

.. image:: images/ambleside_acct_rect_ir_vdd.png
   :width: 248

.. image:: images/ambleside_acct_rect_ir_vss.png
   :width: 248

The macro power check on the rectangle's sign-off run charges each register
file 3.07 to 3.08 mW with the 1 mW of the IR rule, at least the 1 mW that it
asks.

The partition's skew figure
---------------------------

The partition's sign-off skew of 35.1 ps, which the rectangle shares, is
the latest minus the earliest clock arrival (the mean of early and late)
over all 5,461 flop clock pins, SRAM and gate clock pins and spare flops
left out, at SS in ``func`` and ``shift``. Its two ends, read on release
3.0.1's sign-off database and parasitics:

======= ==================================================== ================================================== =======
end     pin                                                  clock                                              SS (ps)
======= ==================================================== ================================================== =======
early   ``g_bank[2].u_sched/command_addr[4]$_DFF_P_/CLK``    behind ``g_bank[2].u_sched/u_command_gate``, which 224.8
                                                             drives 9 flops directly
late    ``u_response/held_packets[10]$_DFF_P_/CLK``          behind ``u_response/u_result_gate`` and the leaf   259.9
                                                             buffer ``clkbuf_leaf_5_u_response__0165_``
======= ==================================================== ================================================== =======

No timing path runs between the two. Both are flops of the register tree,
not of the SRAM gates' branch: the gates of the SRAMs of banks 2 and 3 load
the net that both ends share (``clknet_2_1__f_clk``), and removing them
moves this pair by 1.7 ps. The two branches split three and five cells
below that net. The late end's gate is clocked 7.9 ps earlier than the
early end's, but the buffer level below it adds 42.4 ps. The tree builder
reported its own tree at 38.9 ps of skew and accepted it against
``-max_skew 30`` with its reserve for routing, so the bound did not hold
the spread at the registers. The figure is the same with the derates at
1.0 (35.15 ps), so OCV does not cause it. TT and FF read 32.3 and 31.4 ps.
From global route to the final DEF the nine cells on the two branches keep
their masters and places, so neither routing nor the ECO stage moved it.

What did not apply, and what was not run
----------------------------------------

The rectangle has no ``[frozen]`` table, so the sign-off's frozen check
does not apply to it, and the L's outline check is the L's alone. The
rectangle's floorplan check stands in for it. ASAP7 has no antenna rules,
no view is rebuilt from committed sources, and no fault of the project's
own is listed. The partition was not laid out again for the rectangle: one
partition run serves both tops, as does the top's synthesized netlist and
its equivalence proof. The IR map before the tree is that of the placed
database routed with unbuffered clock nets, because the sign-off's check
needs a routed database. The rectangle's
control port is not held to the south end of the column by a region, so it
stands between the core control at the channel and its pins. Power and
leakage rest on the typical-only views of the SRAMs and register files and
leave glitch power out.
