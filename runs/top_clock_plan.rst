Clock plan of the top, and the forwarding loop's branches
=========================================================

Release 1.0 left the top with 4,662 hold buffers and 6,066 repeaters, and
25,658 placed cells of its own against 14,394 at synthesis (run record Cells
added by the layout). This record follows each change that was tried on the
top's clock tree, scan chains and placement, kept or dropped, and the
balancing of the partition's forwarding loop. Every figure of the attempts
comes from the flow's own stage reports and from ``make added-cells`` on the
final layout of that attempt. The sign-off figures of the kept combination
are at the end.

The counts move by a few hundred hold buffers from one layout to the next
for reasons that have nothing to do with the change under test. A new
partition view moves the top's placement, and with it the depth of the tree.
Three placements of the same top that differed only in the placer's start
gave 4,401, 4,274 and 4,305 hold buffers at the route stage. We therefore
kept a change only where its own group moved by much more than that, and
read the groups rather than the total.

Starting point
--------------

======================================= ========
hold buffers at the top (release 1.0)   cells
======================================= ========
FIFO register-file inputs               1,742
paths between ``clk`` and ``ctl_clk``   912
scan chains                             656
paths from input ports                  1,021
register to register                    331
**all**                                 4,662
======================================= ========

FIFO register files
-------------------

The ten FIFO port gates sat on two leaf buffers of their own, so the register
files saw the clock about when the input registers that drive their write
data did (256 to 260 ps against 255 to 258 ps at FF, at the clock-tree
stage). A register-file input needs 58 ps of uncertainty and 50 ps of hold
after its clock, which cost four to five buffers on each of its 350 inputs.

============ ===================================================== ======= ======= ==================================
attempt      change                                                hold    FIFO    result
============ ===================================================== ======= ======= ==================================
F1           gates on the branch one level above the input         \-      \-      dropped: ten gates on that net
             registers' gate, wired directly                                       slowed it by 20 ps, and the
                                                                                   compactor's branches below it;
                                                                                   7,634 hold buffers at route
F2           one ``BUFx12`` for the ten gates, two levels up       3,812   931     kept the idea
F3           the same buffer three levels up                       3,141   380     kept
============ ===================================================== ======= ======= ==================================

With F3 the register files are clocked about 36 ps ahead of the input
registers at FF. On the kept layout the worst register-file input at SS (a
write enable from the distributor's credit counters) has 121 ps of setup
room, against 216 ps in release 1.0, and the read paths gain (the worst,
into ``u_compactor/count_live``, has 137 ps). The depth of the tree above the FIFO changed with the
next partition view, and three levels up then gave a lead of only 23 ps. The
feed therefore climbs the branch one buffer at a time and stops once the
register files lead the input registers by at least 40 ps at FF, measured on
the estimated wires. On the kept layout that is two buffers up, with a lead
of 49.8 ps.

Descriptor input registers
--------------------------

The descriptor's input budget has a minimum external delay of zero at the
mean clock arrival, and the capture register sits on the same tree, so each
input pays the 5% derate on both clock paths with no common path to take
back, plus the 8 ps of uncertainty. That is three to four hold buffers on
each of the 274 inputs.

============ ===================================================== ======= ======= ======= =========================
attempt      change                                                hold    inputs  FIFO    result
============ ===================================================== ======= ======= ======= =========================
D1           input gate one level up through a ``BUFx4``           3,812   892     931     dropped: the buffer made
                                                                                           the registers 5 ps later
D2           input gate one level up, wired directly, with the     3,402   576     662     dropped: the FIFO feed at
             FIFO feed of F3                                                               a fixed level lost its
                                                                                           lead
D3           as D2, with the FIFO feed climbing to its 40 ps       3,209   1,024   320     kept
             lead (against 1,346 and 582 without the move)
============ ===================================================== ======= ======= ======= =========================

With D3 the input registers are clocked 23 ps ahead of the mean at SS and 18
ps at FF, within the 45 ps that the sign-off allows a port register. The
registers that they feed take some of the gain back (747 register-to-register
hold buffers against 591).

Paths between clk and ctl_clk
-----------------------------

``ctl_clk`` has a short tree of its own, delayed at its root by a chain of
``BUFx2`` cells until its mean arrival matches that of ``clk`` at SS. The
registers on both sides of the crossing were already balanced: the control
port's registers at 254.9 ps and the core control's at 259.3 ps at FF, 440.9
ps and 436.2 ps at SS, on the layout of release 1.0. At FF the two trees do
not track each other exactly. A chain of small buffers slows by a factor of
1.8 to 2.0 from FF to SS, the long, wire-heavy ``clk`` tree by 1.67, so a
chain matched at SS leaves the control registers 10 to 20 ps early at FF.

============ ===================================================== ======= ========= =======================
attempt      change                                                hold    crossing  result
============ ===================================================== ======= ========= =======================
X1           ``ctl_clk`` matched 25 ps early at SS                 3,274   834       no change (833 before)
X2           ``ctl_clk`` matched 20 ps late at SS                  3,706   1,198     dropped, setup at
                                                                                     route -11 ps
X3           ``ctl_clk`` matched at FF instead of SS               3,592   1,155     dropped (1,083 before)
X4           matched at FF to the core control's registers alone   3,311   1,197     dropped, setup +0.9 ps
X5           matched at SS to the core control's registers alone   3,209   1,083     no change
============ ===================================================== ======= ========= =======================

A shift in either direction helps one direction of the crossing and costs the
other. The crossing's hold buffers pay for the 28 ps of uncertainty between
the clocks and the 5% derate on two trees of about 280 ps that share no path,
and no skew between the trees takes that away. The 28 ps stay, so ``ctl_clk``
stays matched at SS as before.

Scan chains
-----------

The chains were stitched by location after the first global placement,
before the tree existed, and every hold buffer on a chain sat on a link
between two clock leaves. They are now stitched again after the tree. Each
chain keeps its flops, ports and length, its first and last flop stay where
they are, and the rest are ordered leaf by leaf along the chain's stripe.
On the layout of release 1.0 the links between leaves fell from 1,116 to
126 (counted as links whose two flops hang on different clock nets) and the
scan hold buffers from 656 to 66. ``make check-scan-shift``
passes its 35 items on every layout since.

On the partition the same step took its scan hold buffers from 888 to 204,
but its utilization then fell to 52.84%, below the 53% at which its frozen
outline holds, so the partition's chains stay as they are.

Placement along the channel
---------------------------

Each relay stage was given a region in the channel above its own
partition, and the core control and control port regions over P0. The
placer treats a region as a fence that no other cell may enter.

============ =================================================== =============================================
attempt      regions                                             result
============ =================================================== =============================================
P1           relays over their partitions, control over P0 and   legalization fails (174 ``u_relay0`` cells)
             the P0/P1 channel
P2           as P1, cut to clear the ``u_relay0`` region         placement -672 ps, global route overflow 9
P3           relays only                                         no overflow, +751 ``load_slew`` buffers
P4           relays, control over P0 only                        setup -29.4 ps at route, +809 ``load_slew``
P5           placement density 0.7 instead of 0.6                global route overflow 1
============ =================================================== =============================================

All were dropped. In P2 the fence pushed the south pins' buffers out of the
P0/P1 channel, and ``scan_mode`` then drove 73 fF at 389 ps of slew.

Why the repair adds its load_slew buffers
-----------------------------------------

On the global routes before the repair, the timer finds no slew,
capacitance or fanout limit broken at SS or FF. The worst slew is 249.7 ps
against the Liberty's 320 ps, and the worst capacitance has 12 fF in hand.
The buffers come from the router's crosstalk cures, which it applies to nets
into and over hardened blocks. It buffered 26 of 16,564 nets whose slew at
the loads was under 60 ps, 543 of 1,258 between 60 and 80 ps, and 2,677 of
2,771 above, so it aims at about 75 ps on such nets. The buffered nets have a
median half-perimeter of 31.6 um and fan-out 2. 2,196 of the buffers stand in
the channel above the partitions, 1,488 in the arm and 350 in the channels
between them.

With the cures turned off, as a diagnostic only, the top kept 122
``load_slew`` buffers instead of 4,155, setup and hold stayed met, and the
router reported no markers. We keep the cures. They are the layout's only
guard against coupling on the long channel runs, the sign-off does no
crosstalk analysis, and no limit of the specification lets us drop it.
Sizing up their 1,934 buffer and inverter drivers instead would take 1,590
nets under 75 ps, but it costs as much area as the buffers.

Hold repair on the global routes
--------------------------------

The repair after global routing found 82 endpoints under the 5 ps margin
(913 ps in all) and inserted 1,629 hold buffers. Most went to ends that
already met the margin, because the repair keeps extra slack in hand for the
wires to come. Keeping nothing in hand at such ends took the top to 2,989
hold buffers and the partition from 3,715 to 3,224 (utilization 53.0%). We
did not keep it, because that slack is part of the repair's own hold margin.

Partition: the forwarding loop
------------------------------

In release 1.0 the loop's worst path (bank 3, ``selected_bytes[1]`` to
``history_bytes[1][40]``) was launched through the merge gate, fed two levels
lower in the tree than the history gate that captures it. Each bank's merge
gate is now fed from the net of its history gate, which stands beside it.

==================== ================ ================== ==================
bank                 loop slack at    mean clock at SS,  mean clock at SS,
                     SS (ps)          merge / history    release 1.0
==================== ================ ================== ==================
0                    162.2            221.0 / 233.0      233.4 / 223.9
1                    154.6            227.8 / 238.4      228.1 / 231.7
2                    125.5            220.5 / 233.7      231.6 / 226.4
3                    167.2            219.7 / 231.5      233.2 / 224.6
==================== ================ ================== ==================

The figures are our own timer's on the final layouts, at SS with the flow's
constraints and the extracted wires, over the 155 registers behind each merge
gate and the 403 behind each history gate. In release 1.0 bank 3's loop had
30.5 ps. The merge registers are now clocked 8 to 13 ps ahead of the history
registers at SS and FF, the direction that helps the loop. The partition's
worst path is now elsewhere.

One further change to the partition followed. In the first full sign-off of
this layout (run ``signoff-branch-1``) its IR drop rose to 0.54% on ``VDD``
and 0.52% on ``VSS``, over the 0.5% of the partition's share, at the clock
buffer of bank 2's SRAM, which the legalizer had moved to the end of its
row, 4 um from the nearest strap. The top in that run passed every check but
the levels check, which reads the partition's verdict, and the record check
of both levels, whose figures had moved from release 1.0. Each SRAM clock
buffer now stands on the first M5 strap at least a micron from the pin, and
the drop is 0.38% on VDD and 0.30% on VSS. The partition then has 27,207
placed cells (27,104 before), 3,679 hold buffers and 53.2% utilization.

Depth of the top's tree
-----------------------

With the views of the rebalanced partition the top's placement moved, and
the tree builder, bounded to 30 ps of skew, balanced the long trunk to the
east end of the channel against the gated compactor branches with two more
levels than before: 482 ps of mean insertion at SS against 437 ps in release
1.0, and 228 tree buffers at the clock-tree stage against 161. The derate
on that extra depth falls on exactly the paths that no common clock path
relieves, the descriptor inputs and the crossing between the clocks, and the
sign-off of this layout (runs ``signoff-part-4`` and ``signoff-top-4``) gave
the top's own cells 4.56 mW, more than the 4.50 mW of release 1.0.

The top's tree is now bounded to 45 ps of skew, the partition's stays at 30
ps. The top's mean insertion falls to 450 ps at SS (266 ps at FF), the tree
stage has 185 buffers, and the layout 2,644 hold buffers. A bound of 30 ps
with clusters of 30 sinks or a cluster span of 60 um gave 512 ps and 487 ps.
A bound of 60 ps built the same tree as 45 ps (450.0 ps) and gave 2,641 hold
buffers and 225 more repeaters, so the bound no longer binds at 45 ps.
The sign-off of the 45 ps layout (run ``signoff-top-5``) passed with +58.8 ps
of setup at SS and +11.7 ps of hold at FF. Its clocks check puts the
earliest descriptor input register 25.7 ps ahead of the mean at SS and 17.2
ps at FF, within the 45.5 ps that it allows a port register.

Kept combination
----------------

The figures are those of the layouts that runs ``signoff-part-4`` and
``signoff-top-5`` signed off, which release 1.1 builds again.

=================================== ============== ==============
figure                              release 1.0    kept
=================================== ============== ==============
top hold buffers                    4,662          2,644
  FIFO register-file inputs         1,742          693
  between ``clk`` and ``ctl_clk``   912            669
  scan chains                       656            52
  from input ports                  1,021          817
  register to register              331            413
top repeaters                       6,066          5,777
  ``load_slew``                     4,155          4,065
  ``rebuffer``                      1,570          1,428
top clock tree (``clk`` and         176            201
``ctl_clk``)
top placed cells of its own         25,658         23,382
top's own power (sign-off)          4.50 mW        4.42 mW
top setup at SS, hold at FF         +54.7, +11.1   +58.8, +11.7
partition placed cells              27,104         27,207
partition hold buffers              3,715          3,679
partition setup at SS, hold at FF   +36.3, +7.6    +53.1, +5.5
partition IR drop, VDD and VSS      0.41%, 0.40%   0.38%, 0.30%
block placed cells                  134,074        132,210
=================================== ============== ==============

The FIFO's hold buffers came back up with the 45 ps tree (693 against the
535 of the 30 ps tree), because the builder now puts a buffer under each
register-file gate, but the descriptor inputs and the crossing gained more.
Taking the ten gates off the clock net while the tree is built, as the SRAM
clock pins are, did not help: the builder then made a different tree, the
feed had to climb six buffers for its 40 ps, and the layout needed 3,634
hold buffers (974 at the register files), so it was dropped.
The targets of at most 2,300 hold buffers, 22,500 placed cells of the top's
own and 131,000 placed cells in the block are not met. The attempts above
that moved them most were the FIFO feed, the second stitch of the chains,
the earlier input registers and the shallower tree. What remains is paid
mostly for the derate on clock paths that have no common part to take it
back (the descriptor inputs against their reference register, and the
crossing) and for the 4,065 crosstalk cures, and we found no change that
reduces them without giving up a margin or the router's guard against
coupling.

What was not checked
--------------------

- Each attempt was judged on one layout, and the counts of a layout move by
  a few hundred hold buffers with the placement alone. Only the kept
  combination was signed off in full, with the intermediate
  ``signoff-top-4``.
- The lead of the FIFO feed and the input registers' skew are measured on
  the clock-tree stage's estimated wires. The sign-off's clocks check on the
  routed layout confirms the port skew, not the lead.
- The crosstalk cures were turned off only in a copy of the flow, to count
  what they add. No crosstalk analysis was run.
