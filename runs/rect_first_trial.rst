Rectangular top: first trials
=============================

The rectangular top (level ``ambleside_acct_rect``) was taken through the
flow twice before its first sign-off run. Both trials used the routed
partition of release 3.0.1, whose final DEF the rebuild gave byte for byte,
and the L top's synthesized netlist. The column stood at 34.128 um, the
widest that the 94,000 um2 bound allows on the 0.432 um grid.

.. image:: ../doc/images/ambleside_acct_rect.png
   :width: 360

Trial 1: to detailed routing
----------------------------

Run ``rect-trial-1``, the flow of commit ``c7134c1`` without the setting
``partition_halo_um``. Placement met timing with ideal clocks and estimated
wires (+42.5 ps at SS, worst path in the compactor), and the spare stage
placed 11 islands of 19 cells, the farthest placed cell 47.8 um from one.
The tree gave a ``clk`` insertion of 343.5 ps at SS, and global routing
ended with no overflow. Detailed routing left 22 markers of the router's
own check, and the finish stage stopped on them::

    2 violation type: Corner Spacing
    1 violation type: Lef58EolKeepOut
    4 violation type: Lef58SpacingEndOfLine
   15 violation type: Metal Spacing
      srcs: net:_0141_ net:VDD
      bbox = (70.7040, 195.3840) - (70.7280, 195.4450) on Layer M5

Every marker lay between y = 195.38 and 195.50 um, the south edge of the
mirrored upper row, and all but one were between a top signal wire and
``VDD`` on M5. The top's M5 straps in the middle channel ran from 184.353 um
(``VDD``) and 183.969 um (``VSS``) up to 195.384 um, which is 0.096 um short
of the upper partitions' edge. Their M5 pins sit on that edge, so each wire
that turned up into a pin passed the end of a strap closer than the
end-of-line rule allows. Under the lower row the straps start 0.753 um and
0.369 um above the partitions' north edge and no marker appeared there.

The fix is a halo of 0.54 um (two rows) above and below each partition in
the top's partition grid (``pdn.partition_halo_um`` in the derivative's
settings), so that the straps stop that far from every partition edge. The
L's grid is unchanged.

Trial 2: to GDS
---------------

Run ``rect-trial-2``, commit ``c7134c1``. With the halo the straps end at
least 0.54 um from the partitions and detailed routing, the ECO stage and
fill left no marker. The routes and the figures at each stage:

================== ============ ========== ==========================================
stage              setup (ps)   hold (ps)  notes
================== ============ ========== ==========================================
place              +32.5        -6.6       ideal clocks, 83.1% of the core
cts                -41.0        +8.1       ``clk`` insertion 371.2 ps at SS
global route       -23.4        +2.8       overflow 0, then global repair to 0.0
route              +0.4         +2.2       0 markers
eco                +0.4         +10.1      68 nets touched
vt_swap            +0.5         +10.1      1,638 cells SLVT to LVT
finish             +0.5         +10.1      0 markers, 0 antenna
================== ============ ========== ==========================================

From the tree on, the worst setup end in the flow's own timing is
``desc_ready``, from ``scan_mode``, which the flow's constraints leave free
and sign-off's func mode holds at 0 (the L's flow ends at -23.9 ps on the same
path, its sign-off at +33.4 ps). At global route the FIFO read gates'
enables were also short, and global repair closed them. The insertion of
this trial differs from trial 1's (343.5 ps), because the halo moved the
placement and with it the tree.

Congestion
~~~~~~~~~~

The global router's first routes overflowed 1,139 tracks on 709 gcell
edges, and the L's 1,608 on 1,152. Both ended with none. Its tightest area
is at the west edge beside the lowest descriptor pins (0.0, 163.0 um, 112% of
what detailed routing can fill), not in the middle channel. The L's was in
its upper arm (121%). Total wire length is 234,142 um against the L's
257,270 um.

.. image:: images/ambleside_acct_rect_congestion.png
   :width: 360

The map below is the part of the die from y = 150 to 230 um, redrawn from
the same global routes. The partitions are red because only M7 crosses
them. The middle channel is busiest over its west half, from the column to
the vertical channel, where each span of facing pins holds two partitions'
own lane and credit nets and their two relays. East of the vertical channel
it is light. The column's mouth and the west pins are the other warm area.

.. image:: images/ambleside_acct_rect_congestion_channel.png
   :width: 720

Worst paths at placement
~~~~~~~~~~~~~~~~~~~~~~~~

The same queries on both tops' placed databases (SS, ideal clocks, estimated
wires, the flow's constraints, in which ``scan_mode`` is free):

====================== =================== =================== ==========================================
paths                  L (ps)              rectangle (ps)      worst end in the rectangle
====================== =================== =================== ==========================================
descriptor inputs      +159.5              +235.5              ``desc_valid`` to ``u_desc_fifo/ready_q``
``desc_ready``         +8.7                +56.1               from ``scan_mode`` (flow only)
distributor to relays  +199.9              +302.1              ``lane_index[41]`` to ``u_relay3``
relays to partitions   +138.6              +455.0              ``u_relay1`` to ``u_part1/lane_valid[6]``
``clk`` to ``ctl_clk`` +120.7              +185.6              ``corr_count[1]`` to ``u_ctl_port/at_limit``
``ctl_clk`` to ``clk`` +128.6              +149.4              from ``scan_mode`` (flow only)
AXI inputs             +241.1              +384.9              ``s_axi_araddr[4]``
AXI outputs            +322.0              +386.0              ``s_axi_rdata[14]``
all of ``clk``         +8.7                +32.5               ``u_core_ctl/uncorr_count[16]``
====================== =================== =================== ==========================================

Every port and crossing path has more slack than in the L, as the shorter
distances promise. The worst ``clk`` path is now inside the top's core
control, not at a port.

Column width
~~~~~~~~~~~~

At the first placement the column held 1,868 um2 of cells in 11,383 um2
free beside the register files, but not evenly. The band from y = 150 to
230 um, at the mouth of the middle channel beside the descriptor pins, was
48% full, and its densest 5 x 10 um bins were at 63 to 66%, the placer's
density target. The compactor and the input registers stand there. A
narrower column would push them north and south along the column, away from
the channel, so the column stays at 34.128 um, and with it the outline of
247.968 x 379.080 um.

IR drop before the tree
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's ``ir`` check reads a routed database: on the placed one it
stopped with "extraction found no routed net". So the placed database of
trial 2 was routed as it stood, with the clock nets unbuffered, by a scratch
script (``global_route`` and ``detailed_route`` on ``place.odb``, no marker
left), and the check ran on that DEF in the full-load traffic window
(``signoff run signoff/ambleside_acct_rect.toml --only ir -D
layout=build/trial/rect_pretree/route``). It read 1.33% on ``VDD`` and 1.79%
on ``VSS``, both worst at the supply pin of the third FIFO register file
(``g_macro[2]``, x = 28.9, y = 149.9 um), which stands under the column's
``VDD`` bump column and straddles the ``VSS`` row at 150 um. ``VSS`` is the
worse, because its current leaves the column east to the bumps at x = 50 um.
Both leave room under the top's 2.5% share (0.71% on ``VSS``), so the M8
and M9 pitches stay the L's, 8.64 and 6.0 um, and the tree was built on that
mesh. With the tree in, the sign-off reads 1.38% and 1.87% at the same pin
(run record Release 3.1).

``VDD`` (left) and ``VSS`` (right) before the tree, worst drop of each 2 um
bin, blue for none and red for the worst bin of each net
(``scripts/ir_map.py``):

.. image:: images/ambleside_acct_rect_ir_vdd_pretree.png
   :width: 248

.. image:: images/ambleside_acct_rect_ir_vss_pretree.png
   :width: 248
