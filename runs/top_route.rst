Top back end
============

``ambleside_acct`` from its placed database to GDS, with the four partitions
as hard blocks from their routed views. The runs below started from the
first back-end attempt, whose global route overflowed; the layout of the last
one was built from the scripts of commit ``3ece68d``.

The south pins
--------------

The first attempt stopped at global route with 13 overflow and -565 ps of
setup. The AXI, ``irq`` and scan pins stood on the south edge under P0, so
their wires ran about 190 um north over P0 on M7, where no buffer can stand:

::

    scan_in[19]   75.7 fF   613 ps slew   (global route, clock-tree database)
    scan_en       74.4 fF   606 ps slew   path to P3 missed by 525 ps

We moved the south pins to the feet of the three channels between the
partitions (130 in the channel between P0 and P1, 13 between P1 and P2, 24
between P2 and P3), where the channel rows take buffers, and kept every pin
four tracks from the supply straps of its layer, at both levels.

Runs
----

===== ================================================ ========== ============== ==================
run   change                                           overflow   WNS ps         result
===== ================================================ ========== ============== ==================
R0    first attempt, pins under P0                     13         -564.7         not routed
R1    pins in the channels, strap exclusions           10         -27.6          overflow
R2    control port and core control fenced in the arm  19,702     \-             rejected
R3    control port alone fenced in the arm             36,290     \-             rejected
R4    no fence, soft blockages on the channel rows     9          -16.7          overflow
R5    global-route adjustment 0.1 on M2 to M6          0          \-             742 router markers
R6    partition abstract with its real shapes          201        \-             overflow
R7    abstract closed except along its north edge      0          \-             1 router marker
R8    arm core one site short of the notch             0          +36.0          routed clean
===== ================================================ ========== ============== ==================

R2 and R3 showed that the control logic cannot be fenced into the arm: 1,103
to 1,240 nets must then cross x = 112.9 um, where there are about 920 tracks.
In R4 the overflow sat over P1, where two supply via stacks straddle one
global-route cell edge. The 740 shorts of R5 were at the partitions' north
edges: the abstract's blockage over the whole block reached 0.023 um past the
edge and covered the pins' ends. The last marker (R7) was an M2 end-of-line
rule at the notch's inner corner.

Figures of R8
-------------

=================== ============ ============ ========= ======== ===========
stage               setup SS     hold FF      overflow  router   utilization
                    worst (ps)   worst (ps)             markers
=================== ============ ============ ========= ======== ===========
global route        -79.1        -10.9        0         \-       83.3%
route               met          +10.9        0         0        83.8%
finish (fill)       +36.0        +10.9        \-        0        83.8%
=================== ============ ============ ========= ======== ===========

The clock reaches the top's registers in 402 ps at SS, and ``ctl_clk`` in
433 ps, and the tree drives each partition's clock pin early by the
partition's own insertion (about 222 ps against 450 ps at the top's
registers). Utilization counts the partitions as macros over the L-shaped
core. At global route the tree reads about 100 ps slower than after
extraction, so the paths into the partitions look worse there than they end
up.

.. image:: images/ambleside_acct_congestion.png
   :width: 360

The congestion map at global route (above) is hottest in the channel above the
partition row, where the lane bus and the control wires run east, and in the
arm around the control port.
