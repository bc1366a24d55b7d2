Cells added by the layout
=========================

This record reads the layouts of release 1.0. The counts of release 1.1,
after the clock plan of the run record Clock plan of the top, are in the
run record Release 1.1.

Each partition grows from 21,689 standard cells at synthesis to 27,104 routed,
and the top's own logic from 14,275 to 24,668. The synthesis reports give
21,693 and 14,284, because they also count the four SRAMs, and the four
partitions and five FIFO macros. This record breaks the growth down by kind of
cell and by what made the flow add it. ``make added-cells`` runs the count on
both levels into ``build/added_cells``. It only reads the layouts, and the
signed-off layout is not changed by this record.

The count ran at commit ``8e9ab5b``, with the control port's result clear
of commit ``8277d8b`` in the top's RTL. It read each level's ``final.def`` with
the kit's technology and cell LEFs, ``fakeram_256x128`` or
``fakeregfile_64x64`` and, at the top, the partition's abstract
``acct_partition.lef``, and compared it with ``synth/netlist.v``, the
synthesis report and ``final.v`` of the same level. The partition's layout is
the one that runs ``signoff-part-2`` and ``signoff-part-3`` signed off. The
top's two layouts are given below.

How a cell is counted
---------------------

An instance whose name is not in the synthesized netlist was added by the
flow. Taps and fill are counted apart, and the layouts hold no decap cells.
The kind comes from the name that the flow gave the cell, as the DEFs show
them:

========================================= ==========================================
names                                     step
========================================= ==========================================
``hold``                                  hold repair
``load_slew``, ``max_length``,            repair of slew, capacitance and wire
``max_cap``, ``wire``                     length
``rebuffer``                              setup repair and timing-driven placement
``remap``                                 logic rebuilt by setup repair
``port_buffer``, ``scan_en_root``         our clock-tree and placement stages
``clkbuf_``                               tree builder
``clkbuf_macro``, ``ctl_clk_delay``       our clock-tree stage (SRAM clock pins,
                                          ``ctl_clk`` matched to ``clk``)
tie cells                                 placement repair, named after the pin
                                          they tie, so they are found by master
========================================= ==========================================

The cause comes from the connections. A hold buffer is traced forward through
buffers and logic to the path ends it delays, and back to the registers and
ports that start those paths. It counts at a macro input if it reaches one,
then at an ``SI`` pin or chain end, then on a path between ``clk`` and
``ctl_clk`` if its paths start in the other domain. At the top 547 hold
buffers reach ends of more than one group, 521 of them the FIFO write data and
the bypass register beside it, and these count at the FIFO. A repeater belongs
to the net it carries, traced back through buffers and inverters to the driver
and forward to the loads. ``scan_en`` and the reset trees come first, then the
ports and partition pins. In the partition the lane bus includes the fan-out
of the north-edge input registers to the four bank queues, and at the top it
includes the relay stage.

The added cells less the synthesized cells that are gone must equal the routed
count less the synthesized count, both taken from files that the DEF was not
read for, the synthesis report and the final netlist. Every added cell must
also carry the mark that the flow gives the cells it makes, so that a netlist
from another synthesis run is refused.

Partition
---------

The figures are for one ``acct_partition``. The block holds four.

================== ============================================== ======= ========
kind               cause                                          cells   um2
================== ============================================== ======= ========
hold buffers       SRAM inputs                                    2,325   200.7
hold buffers       scan chains                                    888     70.5
hold buffers       other, paths from input ports                  358     30.7
hold buffers       other, register to register                    144     10.6
repeaters          ``scan_en``                                    364     33.6
repeaters          lane bus and credits                           331     27.1
repeaters          command and result buses, other ports          139     12.8
repeaters          reset tree                                     16      1.2
repeaters          other, nets of ``u_response``                  194     13.3
repeaters          other, nets of the bank queues and pipelines   276     20.3
rebuilt logic      bank queues, pipelines, schedulers, response   1,423   149.3
clock tree         ``clk``, tree                                  218     35.3
clock tree         ``clk``, SRAM clock-pin buffers                4       0.6
**added**                                                         6,680   606.0
synthesized cells  gone, mostly replaced by rebuilt logic         -1,265  -129.0
**net change**                                                    5,415   477.0
================== ============================================== ======= ========

All hold buffers come to 3,715 cells (312.5 um2), the repeaters to 1,320
(108.3 um2). The 2,325 buffers at the SRAM inputs take 200.7 um2, which
matches the 200 um2 that the size estimate gave hold buffers (the
Specification, section Sizes). The partition's excess over that estimate is
the rest of the hold repair, 1,390 cells and 112 um2 on the scan chains, the
input ports and 144 register paths. Setup repair rebuilt 1,423 cells of logic
in place of most of the 1,265 synthesized cells that are gone, so together
they add only 158 cells and about 20 um2. Cells that kept their names are not
in the table. The 5,417 flops grew by 397 um2 when they became scan flops,
1,074 cells were resized (+54 um2) and 495 changed threshold only.

The 470 repeaters counted as other sit on the queues' and pipelines' own nets
and on the injection registers of ``u_response``, which fan out to all four
banks (``u_response/inject_bits`` drives 54 of them). Most are setup repair's
``rebuffer`` cells.

Top
---

The top was read twice. The first read is of the layout of the frozen RTL
that run ``signoff-top-2`` signed off. The top was then built again after the
control port's result clear (commit ``8277d8b``), and the second pair of
columns is what ``make added-cells`` gives on that layout, which run
``signoff-top-3`` signed off.

================== ========================================= ======= ======= ======= =======
kind               cause                                     cells   um2     cells   um2
                                                             top-2   top-2   top-3   top-3
================== ========================================= ======= ======= ======= =======
hold buffers       FIFO register-file inputs                 1,751   144.7   1,742   143.7
hold buffers       paths between ``clk`` and ``ctl_clk``     743     65.4    912     75.5
hold buffers       scan chains                               543     43.5    656     51.4
hold buffers       other, paths from input ports             891     77.8    1,021   94.2
hold buffers       other, register to register               320     23.4    331     25.8
hold buffers       other, paths to output ports              1       0.1     0       0.0
repeaters          lane bus and credits                      831     72.9    895     79.0
repeaters          south pins (AXI, ``irq``, scan ports)     792     65.2    917     75.9
repeaters          command and result buses, other           675     63.2    920     79.8
                   partition pins
repeaters          ``scan_en``                               348     40.4    444     63.8
repeaters          reset trees                               78      8.0     101     11.1
repeaters          other, compactor nets                     1,151   93.8    1,073   88.9
repeaters          other, FIFO and input register nets       592     46.1    564     45.0
repeaters          other, core control nets                  403     35.6    439     38.1
repeaters          other, descriptor pins (west)             307     29.3    308     30.4
repeaters          other, control port nets                  202     16.4    260     22.1
repeaters          other, distributor nets                   144     12.7    145     12.8
rebuilt logic      compactor, control port, distributor      133     13.4    128     13.6
clock tree         ``clk``, tree                             221     38.5    142     25.2
clock tree         ``ctl_clk``, tree                         26      4.7     19      3.0
clock tree         ``ctl_clk``, delay at the root            13      1.0     15      1.1
tie cells          FIFO write masks (high), unused data      372     16.3    372     16.3
                   bits and 7 flop inputs (low)
**added**                                                    10,537  912.0   11,404  996.7
synthesized cells  gone                                      -144    -13.7   -140    -13.7
**net change**                                               10,393  898.3   11,264  983.0
================== ========================================= ======= ======= ======= =======

In the first read the hold buffers come to 4,249 cells (354.7 um2) and the
repeaters to 5,523 (483.4 um2). By name the repeaters are 4,017 ``load_slew``,
1,217 ``rebuffer``, 217 ``port_buffer``, 58 ``max_length``, 11 ``wire`` and 3
``max_cap``. The hold buffers from input ports are almost all on
``desc_bitstring`` (820), and 245 of the register-to-register ones are driven
by the compactor's ``count_zeros`` registers. The tie cells were made at
placement, one for each of 319 write-mask pins, 46 unused data bits of the
FIFO macros and 7 compactor flop inputs.

Largest cause
-------------

The hold margin at the macro inputs is the largest cause. Each partition has
2,325 hold buffers at its SRAM inputs, 35% of its added cells, so the four
partitions hold 9,300 of them (803 um2), and the top adds 1,751 at the FIFO
register files. That is about 11,050 cells and 950 um2, a little more than all
the repeaters of both levels together (10,800 cells, 916 um2). At the top
alone the repeaters lead. 3,853 of its 4,017 ``load_slew`` buffers were added
by the repair on the global routes, and only 164 at placement.

By the first stage DEF that holds them (a lookup by hand, not part of the
script), the clock-tree stage added 2,852 of the partition's hold buffers and
3,045 of the top's, routing 727 and 1,046, the ECO 125 and 135, and placement
11 and 23.

What would reduce them
----------------------

The clock arrivals and setup slacks below come from our own OpenSTA run in
OpenROAD on the final DEF and SPEF with the flow constraints, at SS and FF,
with the flow's 58 ps of hold uncertainty at the macro clock pins. It is not
the sign-off. The hold figures rest on the typical-only views of the SRAM and
register file (50 ps of hold, 218 ps from clock to read data), so every saving
here is an estimate, and none of the changes has been tried. None of them
relaxes a target, a margin or a limit.

SRAM inputs (2,325 in each partition). The SRAM clock arrives about when the
registers that drive it are clocked. On ``wd_in[4]`` of bank 0 the SRAM's
clock pin sees the edge at 116.2 ps at FF and the write-data register at 114.7
ps. The pin needs 58 ps of uncertainty and 50 ps of hold less 9.4 ps of common
path, 98.6 ps after the SRAM's edge. The register and the inverter in front of
the pin give 49 ps, so the path carries six hold buffers (72 ps). Each of the
552 SRAM input pins has 2 to 7, 4.2 on average. Setup into the SRAMs has 467
ps or more at SS, and out of them 605 ps. If each SRAM's clock buffer were fed
from the tree's first branch (51.7 ps at FF) rather than the leaf it hangs
from now (93.9 ps), the SRAMs would be clocked about 42 ps earlier, which is
useful skew worth about three buffers on every pin. That would remove roughly
1,600 of the 2,325 (about 140 um2) in each partition, and take the same 42 ps
or so from the setup room into the SRAMs, while the read paths gain it.

FIFO register-file inputs (1,751 at the top). Here the write clock comes after
the data. On ``wdata_in[4]`` of ``g_macro[0]`` the input register is clocked
at 225.2 ps at FF and the register file at 258.8 ps. The port's clock gate is
fed at 227.0 ps, two leaf buffers below the branch, while the gate of the
input registers is fed at 166.6 ps. With 58 + 50 - 19.1 ps the pin needs 123
ps after the register's edge, and it has seven hold buffers. Setup into the
five macros has 216 ps or more at SS. The five write-port gates fed from the
branch above the register leaves (169.9 ps at FF) would clock the macros about
57 ps earlier, roughly four buffers fewer on each pin and about 1,000 cells
less. The read ports gain setup from the same change.

Scan chains (888 in each partition, 543 at the top). Every hold buffer on a
chain sits on a link between two flops on different clock leaves. In the
partition 804 of the 2,474 links between leaves carry hold buffers, and none
of the 2,937 links within a leaf does. At the top it is 490 of 1,229, and none
of 2,086. The chains are stitched by location after the first global
placement, before the tree exists. Stitching them again after the clock tree,
leaf by leaf within each chain's stripe, would leave about one link between
leaves for each leaf, so most of these buffers would go. The chain counts and
the 1,500-flop limit stay as they are.

Input ports (358 in each partition, 891 at the top). The port budgets are
measured at the mean clock arrival, with a minimum external delay of zero (the
Specification, section Port budgets), and the port registers are clocked later
than that. In the partition the reference register is clocked at 109.0 ps at
FF, and the north-edge input registers at 130.8 to 140.3 ps, 22 to 31 ps
later. At the top the descriptor input registers sit behind the FIFO's input
clock gate and see the edge 21 ps after the reference register (254.9 against
233.6 ps). A clock plan that clocks the port registers at the mean arrival,
with their leaves or their gate taken from one level higher, removes that
lateness, and with it most of these buffers.

Paths between ``clk`` and ``ctl_clk`` (743 at the top). The worst such hold
path at FF starts at ``u_core_ctl/corr_count[17]``, clocked at 226.9 ps, and
ends at ``u_ctl_port/s_axi_rdata[17]``, clocked at 269.0 ps. The control
register sees its edge 42 ps after the core register, on top of the 28 ps of
uncertainty between the two clocks. The ``ctl_clk`` tree is matched to ``clk``
by its mean arrival at SS, but the core registers next to the control port
hang on an early branch of ``clk``. Balancing the registers on both sides of
the crossing to one arrival, at SS and at FF, would remove most of those 42
ps. The 28 ps stay.

Top repeaters (5,523). In the rebuild, ``u_core_ctl`` stands wholly in the
channel above the partitions, ``u_ctl_port`` in that channel and the channels
between the partitions, most of ``u_distributor`` in the channel too, and the
relay stages are spread along it (the flops of ``u_relay3`` from x = 105 to
398 um). The arm holds the compactor and the FIFO. In the first read 2,055 of
the 4,017 ``load_slew`` buffers stood in the channel above the partitions, 441
in the channels between them and 1,521 in the arm. Giving each relay stage a
region above its own partition, and keeping the core control and control port
in the channel above P0, at whose foot the AXI pins enter, would shorten the
runs along the 439 um channel. This differs from the fences of runs R2 and R3
(the run record Top back end), which pushed the control logic into the arm and
overflowed, but it is untried, and we give no figure for it. Of the
compactor's 1,151 repeaters, 1,026 stand in the arm on nets whose wires pass
over no block, driven mostly by its emit and count registers and the lane
logic. We propose no change for them.

Checks
------

On the layouts above the check passes on both levels::

    added_cells: PASS acct_partition: 6680 added less 1265 removed is 5415, routed less synthesized
    added_cells: PASS ambleside_acct: 11404 added less 140 removed is 11264, routed less synthesized

It was seen to fail on bad inputs, run into ``build/added_cells/bad``. A copy
of the partition's DEF without the hold buffer ``hold4019`` (its component,
its two net connections and its place in the bank region) gave::

    added_cells: FAIL final DEF holds 29203 cells besides fill, the final netlist 29204
    added_cells: FAIL 6679 added less 1265 removed is 5414, routed less synthesized is 5415

and make stopped with an error. A DEF path that does not exist gave::

    added-cells: FAIL acct_partition, missing build/added_cells/bad/missing.def

A copy of the synthesized netlist with the five cells named ``_1912_`` renamed
still adds up, and the script refused it because those five cells carry no
mark of the flow::

    added_cells: FAIL 5 cells are neither in the synthesized netlist nor marked as made by the flow, ...

What was not checked
--------------------

- The first read of the top ran before the mark check was part of the
  script, and its netlist and layout have since been overwritten, so that
  column cannot be read again. Its totals added up.
- Before the top's layout was rebuilt, ``make added-cells`` compared the new
  netlist with the old layout once and passed. The mark check was added
  because of that run.
- The cause of a hold buffer is found from the connections, not from the
  timing of each path. Our OpenSTA run does not match the sign-off exactly. It
  finds hold at two of the SRAMs and at one input port short by up to 19 ps
  where the sign-off passes, so we use it only for clock arrivals and setup
  room.
- The savings above are not measured, and they rest on the SRAM and
  register-file views, which are typical only.
