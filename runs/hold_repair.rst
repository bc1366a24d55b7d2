Hold repair without padding
===========================

Release 2.0 as first built (commit ``12ba630``) left three area targets of
release 1.1 open: at most 2,300 hold buffers at the top (it had 2,570), at
most 22,500 placed cells of the top's own (23,455) and at most 131,000 for
the block (132,075). The partition carried 3,999 hold buffers, 334 um2 against
the 200 um2 that the size estimate gave them. This record follows the cause,
the fix and the one side effect that had to be mended on the way, the top's
routing over P1.

Cause
-----

The route stage's logs showed far more hold buffers than hold misses. At the
top the global routes left 24 endpoints under the 5 ps hold margin, the
worst at +0.08 ps, and the repair added 969 buffers and ended at +11.9 ps::

    [INFO RSZ-0046] Found 24 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |   0.083 |   0.000 | u_distributor/lane_len\[4\]$_DFF_P_/D
    final |     522 |     969 |            0 |    +0.1% |  11.924 |   0.000 | u_desc_fifo/input_data\[137\]$_DFF_P_/D

The partition's route stage did the same with 667 buffers for 16 endpoints.
The router's hold repair also pads endpoints that already meet the margin,
unless it is told to repair only those under it (``tools/tools.mk``). The
sign-off showed what that padding bought. On the release's top the crossing
path from ``u_core_ctl/result_packets[39]`` into the control port's copy
register carried four hold buffers and still had +40.2 ps of hold at FF and
+125.5 ps at SS.

We checked the other explanation first. With both corners loaded, a divided
clock can take the slow corner's latency up to its divider at the fast corner
too, and the flow then repairs hold misses that sign-off doesn't see.
``ctl_clk`` enters the top on a port of its own, with no divider inside the
block, and the same hold report with both corners loaded and with the fast
corner alone gave the same slack on every path group.

Trials
------

Every trial below started from the build of run ``speed-4``, redid the
stages that its change touched, and changed only what its row says. Hold buffers are the flow's count in the final
database, and sign-off figures come from ``signoff run --only
slack,clocks,electrical``.

========= ============================================== ========== ==============================
run       change                                         hold       result
                                                         buffers
========= ============================================== ========== ==============================
hold-1    padding off at both levels, margin 5 ps        3,080      partition setup +45.6 ps, hold
                                                         (part.)    +4.4 ps at sign-off; top global
                                                                    route overflow 3
hold-2    the top with padding, on hold-1's partition    \-         overflow 3: the partition's new
                                                                    views, not the top's repair
hold-3    as hold-1, top placement density 0.5           \-         overflow 7, dropped
hold-4    as hold-1, top placed routability-driven       \-         overflow 4, dropped
hold-5    padding off at the top alone, on release       1,318      routed clean; sign-off setup
          2.0's partition views                          (top)      +42.8 ps, hold +4.0 ps; block
                                                                    131,057 cells, still over
hold-6    as hold-1, with a 30% density cap kept on      \-         detailed placement stopped on
          the strip above P1 to P3                                  the rows under the cap
hold-7    as hold-6, the cap held only during global     1,336      overflow 0, routed clean; the
          placement                                      (top)      flow's -5.9 ps on ``scan_mode``
                                                                    to ``desc_ready``, a path that
                                                                    no sign-off mode has
hold-8    partition margins 55 ps setup and 10 ps hold   3,476,     partition +96.4 ps, +9.2 ps;
          with hold-7's top                              1,196      flat hold at FF +4.2 ps
hold-9    as hold-8, top hold margin 10 ps               3,476,     top +49.2 ps, +7.8 ps
                                                         1,432
========= ============================================== ========== ==============================

Without padding the partition's setup fell from +70.7 to +45.6 ps (hold-1)
on the same path, the forwarding loop of ``g_bank[3].u_rmw``. The release's
layout had two of the loop's NAND gates in SLVT, hold-1's in LVT. Setup repair
stops at its margin, which was 10 ps, so the release's +70.7 ps had never been
asked for. Release 1.2 kept +53.1 ps there, so hold-8 asks setup repair for
55 ps in the partition.
Hold at sign-off of +4.4 ps in the partition (hold-1) and +4.0 ps at the
top (hold-5), and a flat reading of +4.2 ps with the top at a 5 ps margin
(hold-8), left too little for the difference between the flow's extraction
and the sign-off's (up to 1.4 ps in these trials) and the few ps that flat
timing loses inside a block, so both levels now repair hold to 10 ps. Padding is off, so only the endpoints
under that margin get buffers.

The top's routing over P1
~~~~~~~~~~~~~~~~~~~~~~~~~

Every partition view from hold-1 on made the top's global route overflow by
3 to 7 tracks in the strip above P1 (hold-1 to hold-4), on the gcell columns
where the M5 supply straps' via stacks cross a gcell edge, beside P1's
densest pins. The strip over P1 held 3,782 cells, 44% of its area, most of
them from the control port and core control, while the strip over P2 held
9% and the one over P3 3% (from ``global_route.def``). Their short wires took
the tracks that the lane bus to P2 and P3 needs there.

A placement blockage over the strip east of the arm with a 30% density cap
(``flow/setup.tcl``, ``cap_strip_density``) moved most of that logic west
into the arm. The cap stays only during global placement, because the
detailed placer refused the rows under a kept one (hold-6). With it the strip
over P1 holds 10% and the arm's lower strip 31%, and the global route ends
with no overflow. Lowering the whole top's density (hold-3) and
routability-driven placement (hold-4) did not reach the strip.

The congestion maps of hold-2 (first) and hold-9 (second) were routed again
by OpenROAD (``flow/picture.tcl``) from each run's DEF before detailed
routing, with the route stage's layers and adjustments. The strip over P1 is
red before the cap and green and yellow after it.

.. image:: images/ambleside_acct_congestion_hold2.png
   :width: 480

.. image:: images/ambleside_acct_congestion_hold9.png
   :width: 480

Result
------

Run ``hold-final`` is ``make signoff SIGNOFF_FLAGS=--record`` at commit
``e12fca6`` on the build folder of the trials. Its layouts are byte for byte
those of hold-9.

The sign-off command gave ``SIGNOFF OPEN`` at both levels with the frozen
check as the only open item (and ``levels`` at the top, which follows it),
as for release 2.0::

    SIGNOFF OPEN acct_partition (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ambleside_acct (not signed off): 27 passed; open: frozen, levels; not applicable: lock, antenna, rebuilt, faults, record
    PASS flat_timing func ss setup: worst slack 42.4 ps, WNS 0.0 ps, TNS 0.0 ps (parasitics extracted, propagated clocks)
    PASS flat_timing func ff hold: worst slack 9.8 ps, WNS 0.0 ps, TNS 0.0 ps (parasitics extracted, propagated clocks)

The record check wrote the new figures to ``runs/signoff.csv``. Counts come
from ``make added-cells`` and ``make check-spares`` on the same layouts, and
placed counts are without taps, fill and spares.

=================================== ================== ==================
figure                              release 2.0        ``hold-final``
                                    (``12ba630``)      (``e12fca6``)
=================================== ================== ==================
partition setup at SS               +70.7 ps           +96.4 ps
partition hold at FF                +7.4 ps            +9.2 ps
top setup at SS                     +26.5 ps           +49.2 ps
top hold at FF                      +12.1 ps           +7.8 ps
flat setup at SS (own check)        +17.3 ps           +42.4 ps
flat hold at FF (own check)         +8.0 ps            +9.8 ps
partition hold buffers              3,999 (334 um2)    3,476 (285 um2)
of them at the SRAM inputs          2,972 (253 um2)    2,637 (220 um2)
top hold buffers                    2,570              1,432
partition placed cells              27,155             26,828
top placed cells                    23,455             21,923
block placed cells                  132,075            129,235
SLVT share, partition and top       2.6%, 8.3%         5.1%, 7.4%
LVT share, partition and top        5.1%, 13.7%        7.0%, 12.3%
partition utilization               53.43%             53.24% (53.06%
                                                       without spares)
``VDD`` drop, partition and top     0.35% + 1.60%      0.35% + 1.63%
``VSS`` drop, partition and top     0.32% + 1.18%      0.33% + 1.21%
block power                         86.39 mW           86.34 mW
block leakage at SS and TT          3.36 mW, 2.78 mW   3.51 mW, 2.81 mW
=================================== ================== ==================

The three area targets of release 1.1 are met: 1,432 top hold buffers
against at most 2,300, 21,923 placed cells of the top against at most
22,500, and 129,235 for the block against at most 131,000. The top's hold
buffers are now 530 on paths from input ports, 428 at the FIFO register-file
inputs, 414 between ``clk`` and ``ctl_clk``, 33 between registers and 27 on
the scan chains. The partition's hold buffers still exceed the 200 um2 of
the size estimate, 220 um2 of them at the SRAM inputs, where each input needs
50 ps of hold after the SRAM's clock.

The cost is in threshold voltage. The partition's 55 ps setup margin took
its SLVT share from 2.6% to 5.1%, and the block's standard cells leak
0.81 mW at SS against 0.65 mW (0.10 and 0.08 mW at TT).
The top's hold at FF fell from +12.1 to +7.8 ps, on the descriptor inputs,
whose padding is gone.

What was not run
----------------

The trials did not try the padding off at the clock-tree stage alone, or a
lower hold margin than 10 ps with padding off, at full sign-off. No trial
changed the RTL, the floorplan, the grid, the pins or the clock plan.
