Integration notes
=================

ambleside-acct is placed once for each egress pipeline, eight times on the
router chip. It is a hard L-shaped block, routed and signed off on its own,
with four copies of the hardened partition ``acct_partition`` inside it. The
ports and registers are given in the Interface document and the design and
its derivations in the Specification. This note says what the chip must
provide at the block's boundary and what it gets in the hand-off. From
release 3.1 the block also comes as a rectangle for the router's second chip
(section Rectangular top). The rest of this note describes the L unless it
says otherwise.

Figures here come from run ``release-3.2`` of the run table, the release
build of the partition and both tops, unless a figure names another run.

Changes in release 3.2
----------------------

Release 3.2 corrects error injection. An injection that names one bit twice
with ``INJ_BITS[16]`` set now leaves the word clean, as the Interface
document states (section ECC errors and injection), where releases up to 3.1
inverted that bit once. For chip integration:

- The register map and ``ID`` (``0x4143_0101``) are those of release 3.1, so
  software can't tell the two releases apart by ``ID``. Software that arms a
  same-bit pair to clear an armed injection gets a clean word from release
  3.2 and a corrected error from earlier releases.
- Ports, pins, the outlines and the macro places of both tops are those of
  release 3.1.
- The base layers change: the partition was synthesized and laid out anew,
  and both tops were placed and routed again against its views. Every view
  of every level is new, and later metal-only changes start from release
  3.2's spares.
- In the flow's finish-stage timing, the mean clock insertion at the
  registers at SS is 240.3 ps in the partition (239.3 ps in release 3.1),
  and 409.3 ps for ``clk`` at the L's top and 342.7 ps at the rectangle's
  (421.9 and 358.0 ps).
- The partition draws 0.08 to 0.23 mW more at the three loads (2.09, 7.50
  and 20.37 mW), most of it in its clock tree (section Power by load).

Changes in release 3.1
----------------------

Release 3.1 adds the rectangular top for the router's second chip (section
Rectangular top). For the first chip the L is release 3.0.1's design, with
its function, ports, pins and outline, and it is built and signed off in the
same build as the rectangle. The first line of its hand-off manifest now
names the top that the folder holds.

Changes in release 3.0.1
------------------------

Release 3.0.1 is release 3.0's RTL and floorplan with one more flow stage
at both levels. After the last repairs, SLVT logic cells on paths with more
than 60 ps of setup slack at SS take their LVT twins (Specification,
section Threshold voltage), so the block leaks less than release 2.1. For
chip integration:

- Function, register map, ``ID``, ports, pins, the outline and the macro
  places are those of release 3.0.
- The base layers change again: the swapped cells have other threshold
  implants, and the top was placed and routed anew against the partition's
  new views. Later metal-only changes start from release 3.0.1's spares.
- Every view of both levels is new. The mean clock insertion at the
  registers at SS is 239.3 ps in the partition, as in release 3.0, and
  421.9 ps for ``clk`` at the top (433.4 ps in release 3.0), in the flow's
  routed timing.
- Leakage is 3.217 mW at SS and 2.755 mW at TT for the block (3.513 and
  2.809 mW in release 2.1), and the power at the three loads changes by
  under 0.3 mW (section Power by load).

Changes in release 3.0
----------------------

Release 3.0 is a new implementation of both levels, from synthesis to GDS,
with release 2.1's function. The register map and the function that software
sees are unchanged, and ``ID`` still reads ``0x4143_0101``, so software can't
tell release 3.0 from release 2.1 by its registers. For chip integration:

- The block draws much less power when it is not busy (section Power by
  load). Each SRAM is clocked only in the cycles in which it takes an
  access, and more register groups are clock-gated (Specification, sections
  Clock tree and Power and IR drop).
- Ports, pins, pin order, the outline and the macro places are those of
  release 1.2, as in every release since. The base layers are new, so no
  mask of release 2.1 is reused, and later metal-only changes start from
  release 3.0's own spares (section Spare cells and metal-only changes).
- The top's M9 straps stand at a 6.0 um pitch in place of 8.64 um, so the
  block's M9 supply pins are new shapes (section Power grid and IR drop).
  The bump assumption is unchanged.
- Every view of both levels is new (GDS, LEF, netlist, SPEF, Liberty and
  SDC). The clock gates in front of the SRAMs and the new gated groups make
  the trees deeper. The mean clock insertion at the registers at SS is
  239.3 ps in the partition (213.6 ps in release 2.1) and 433.4 ps for
  ``clk`` at the top (412.4 ps), in the flow's routed timing, and the
  Liberty views carry the new insertion delays.
- The Liberty views carry timing only. The power figures below come from the
  sign-off command's power check and are not in the views.
- In scan shift every gate's test enable is ``scan_en``, so the SRAMs are
  clocked in every shift cycle with the enables that the chains hold, as in
  release 2.1. Counters are not kept through a scan test; a core reset
  afterwards clears them with its init sweep.

Changes in release 2.1
----------------------

Release 2.1 is release 2.0.1 with one metal-only change on the top
(Specification, section First-failure capture). The partition and every base
layer are unchanged. For chip integration:

- ``ID`` reads ``0x4143_0101``. Its bits ``[7:0]`` are the metal revision, 1
  from release 2.1 and 0 before it.
- ``ECC_LAST_FAIL`` holds the first uncorrectable detection since
  ``ECC_UNCORR_COUNT`` was last cleared, not the last one. A clear of the
  count clears its valid bit in the same core cycle, and a detection of that
  cycle is taken (Interface document, section First failure). Software that
  must work with both releases reads ``ID[7:0]`` first.
- Only M1 to M4 and the vias V1 to V3 change, for 18 nets of the top. Every
  cell, fill and tap keeps its master, place and orientation, and M5 to M9
  with their vias are those of release 2.0.1, so the chip's masks for the
  base layers and for M5 and up are reused.
- Nine spares of island ``spare_12`` at the top now carry logic: three
  ``NAND2x1``, three ``NOR2x1``, both ``INVx2`` and the ``BUFx2``. The
  island's flops, AOI21, OAI21 and XOR2 and every other island stay tied, so
  the top keeps 229 of its 238 spare gates and flops for later changes, and
  the partition all of its 270.
- The ports, pins, timing views and scan chains keep their form. The top's
  GDS, netlist, SPEF, Liberty and SDC are written again from the changed
  layout, and the partition's views are release 2.0.1's.

Changes in release 2.0
----------------------

Release 2.0 is the function of release 1.2 closed at 1.2 GHz, with both
levels implemented anew from the RTL. Release 1.2 stays the 1.1 GHz product.
For chip integration:

- ``clk`` runs at 833 ps and ``ctl_clk`` at 1,666 ps, still ``clk`` divided
  by 2. The chip's clock controller must deliver both within the same 20 ps
  of skew between our two clock pins (section Clocks). The port budgets in ns
  are those of release 1.2.
- Ports, pins, pin order, the outline, the macro places and the supply pins
  are those of release 1.2, and so is the register map, the corrected-error limit
  included (Interface document, sections Registers and Interrupt).
- Every view of both levels is new (GDS, LEF, netlist, SPEF, Liberty and
  SDC). The timing views are at 833 ps, and each corner's Liberty view is
  written in a session of its own. The insertion delays in them give the
  top's clock latency at SS, 441.2 ps
  (466.4 ps in release 1.2).
- The block draws 86.34 mW in the sign-off
  workload (79.65 mW at 1.1 GHz in release 1.2). Each SRAM alone draws
  3.36 mW from its Liberty at 1.2 GHz.
- Each level holds islands of spare cells for later metal-only changes
  (section Spare cells and metal-only changes). They take no part in the
  function and add no port, pin or scan flop, so the scan chains keep their
  lengths.

Outline and keep-outs
---------------------

The block's outline is the L of the figure, in um, with the origin at its
southwest corner. The northeast notch is not part of the block and is left
free for the egress modifier's buffer memories.

::

           x=0        112.752                                          439.344
  y=267.570 +------------+ . . . . . . . . . . . . . . . . . . . . . . . . +
            |  top logic |                                                 .
            |  and FIFO  |               notch, free for the chip          .
  y=195.480 |            +-------------------------------------------------+
            |                 channel above the partitions                 |
  y=183.600 +-----------+--+-----------+--+-----------+--+-----------------+
            |  u_part0  |  |  u_part1  |  |  u_part2  |  |  u_part3        |
  y=0       +-----------+--+-----------+--+-----------+--+-----------------+
            0    101.088   112.752        225.504        338.256   439.344

============================== ==============================================
item                           value
============================== ==============================================
bounding box                   439.344 x 267.570 um (117,555 um2)
notch                          (112.752, 195.480) to (439.344, 267.570),
                               326.592 x 72.090 um
area of the L                  94,011 um2
partitions                     101.088 x 183.600 um each, at x = 0, 112.752,
                               225.504 and 338.256 um, y = 0
============================== ==============================================

The block uses every routing layer inside its outline, M1 to M7 for signals
and M8 and M9 for its power mesh, so the chip routes nothing across it. The
chip may place and route in the notch freely. A LEF macro is a rectangle, so
the hand-off LEF gives the block's bounding box as its size and obstructs
only the L on every layer. ASAP7's technology LEF has no overlap layer that
could draw the L otherwise, so the memories in the notch overlap the block's
LEF rectangle, and the chip's floorplan must allow that.

Pins
----

All signal pins sit on the west edge of the upper arm and the channel, and on
the south edge at the feet of the three channels between the partitions. No
pin is placed on the notch edges, the north edge, the east edge, or the south
edge under a partition. Pins on the west edge alternate between M4 and M6, and
pins on the south edge between M5 and M7.

======= ================================ ====================================== =====
edge    span                             pins                                   count
======= ================================ ====================================== =====
west    y = 183.7 to 258.5 um            ``clk``, ``ctl_clk``, ``rst_n``,       280
                                         ``ctl_rst_n`` (y = 183.7 to 190.6),
                                         ``desc_*`` (y = 230.2 to 258.5)
south   x = 101.2 to 112.6 um,           ``s_axi_*`` (106), ``irq``,            130
        channel of P0 and P1             ``scan_mode``, the chains of P0
                                         and of the top
south   x = 214.2 to 225.0 um,           ``scan_en``, the chains of P1          13
        channel of P1 and P2
south   x = 327.0 to 337.8 um,           the chains of P2 and P3                24
        channel of P2 and P3
======= ================================ ====================================== =====

The LEF gives every pin's exact shape. ``VDD`` and ``VSS`` are pins on the M9
straps of the mesh.

Clocks
------

``clk`` is the 1.2 GHz core clock (833 ps). ``ctl_clk`` (1,666 ps) must come
from the same source, divided by 2, with its rising edges on every other
rising edge of ``clk``. Either parity of ``clk`` edge may be chosen. The block
times every path between the two as a synchronous 2:1 pair and has no
synchronizer between them.

The skew between the ``clk`` and ``ctl_clk`` pins must stay within 20 ps at
every corner and in both modes. The two clocks enter on separate ports, so our
timing cannot see how the chip's branches to them differ. Our constraints add
the 20 ps to the uncertainty between the two clocks (47 ps for setup, 28 ps
for hold). For scale, 200 ps of unshared branch at 5% OCV is already 20 ps, so the chip
should split the two clocks as close to our pins as it can.

Our clock pins are sinks of the chip's tree. The Liberty views give the
insertion delay from each clock pin to our registers, and the port budgets
below are measured against the mean clock arrival at our port registers, so
the chip balances its tree to those views.

In scan shift the tester drives the same 10 ns clock into both pins, in phase,
with the chip's divider bypassed. The 20 ps skew limit holds there as well.

Resets
------

``rst_n`` (core) and ``ctl_rst_n`` (control) are active low and asynchronous
at the pins. Each is synchronized inside the block, on assertion and on
release. The chip must keep both clocks running while either reset is low, and
hold each reset low for at least its minimum length. The resets may be applied
alone or together.

================ ===================== ===================================================
reset            minimum low time      what it clears
================ ===================== ===================================================
``rst_n``        16 ``clk`` cycles     the FIFO, compactor, distributor, all four
                 (about 13.3 ns)       partitions, ``SET_ENABLE``, the ECC counts and log
                                       and an armed injection. After release every
                                       counter is zeroed in 256 cycles, with
                                       ``desc_ready`` low until then.
``ctl_rst_n``    8 ``ctl_clk`` cycles  the AXI port and the control-domain registers,
                 (about 13.3 ns)       and ``irq`` falls. Counting goes on.
================ ===================== ===================================================

The Interface document (section Resets) gives the outcome of a transfer or a
command in flight at either reset.

Port budgets
------------

The chip must meet these budgets at our pins. They are measured against the
mean clock arrival at our port registers, and the minimum external delay is
zero at every port. The ``func`` budgets are the specification's, and the
``shift`` ones are 40% of the tester period.

============================== ========= ============ ====================================
ports                          mode      clock        the chip's share
============================== ========= ============ ====================================
``desc_*`` inputs              func      ``clk``      data at our pins within 360 ps
                                                      of the clock edge
``desc_ready``                 func      ``clk``      410 ps from our pin to the chip's
                                                      register, setup included
``s_axi_*`` inputs             func      ``ctl_clk``  data at our pins within 900 ps
``s_axi_*`` outputs, ``irq``   func      ``ctl_clk``  900 ps from our pin to the chip's
                                                      register, setup included
``scan_*`` inputs and outputs  func      ``clk``,     100 ps (static in ``func``;
                                         ``ctl_clk``  ``scan_mode`` on ``ctl_clk``)
``rst_n``, ``ctl_rst_n``       func      own domain   within one period of that domain
                                                      to the first synchronizer stage,
                                                      no hold requirement
all ports                      shift     tester       4.0 ns in and out
============================== ========= ============ ====================================

Our inputs are timed as driven by a ``BUFx2_ASAP7_75t_R`` and our outputs into
a 5 fF load. A weaker driver, or a longer wire at an output, must be buffered
at our pin by the chip.

Power grid and IR drop
----------------------

The block's mesh runs on M8 and M9, straps of 2.0 um, every 8.64 um on M8
and every 6.0 um on M9 (8.64 um before release 3.0), tied down to M7 straps
and to each partition's M6 supply pins. We
assume the chip's bump array over the block: each rail's bumps 50 um apart,
the ``VSS`` grid shifted by half a pitch in both directions against the
``VDD`` grid, each bump with a 16 um pad. The IR analysis feeds each bump as
source points on the M9 straps under its pad, 114 points for ``VDD`` and 84
for ``VSS`` over the L. A chip bump map that differs from this must be checked
by rerunning our IR analysis with it.

The specification allows 3% of static drop on ``VDD`` and on ``VSS`` from
the bumps to the cells, and we split it into 2.5% for the top and 0.5% inside
a partition. The block's own drop is given below, and the rest of the 3% is
left to the chip's package and bumps.

========= ========== ============== =========== ===================
rail      top        partition      block       left to the chip
========= ========== ============== =========== ===================
``VDD``   2.49%      0.30%          2.79%       0.21%
``VSS``   1.44%      0.29%          1.73%       1.27%
========= ========== ============== =========== ===================

The drop is taken at the power of the throughput workload's traffic window,
in which every bank is busy in nearly every slot: each SRAM draws 3.22 to
3.27 mW from its Liberty, above the specification's 3 mW, and each FIFO
macro 2.07 mW with 1 mW charged on top, against the specification's 1 mW
(the macro power check). The block draws 105.41 mW in that window, each
partition 20.37 mW of it. The top's ``VDD`` drop peaks at the fifth FIFO
register file in the arm, 17.4 mV. Power and drop rest on the typical-only
views of the SRAMs and register files and are estimates.

Power by load
-------------

The chip's power plan budgets the block at three loads (Specification,
section Power at three loads). The figures are the sign-off command's power
check at TT on the final netlists with extracted parasitics, the block's
from the top's run with each partition charged its figure at the same load
and each register file its 1 mW IR charge.

======== ============================ =========== =========== ============ ===============
load     workload                     partition   block       block        release 2.1,
                                      (each)                  without the  block
                                                              charge
======== ============================ =========== =========== ============ ===============
idle     clocks running, no traffic   2.09 mW     16.59 mW    11.59 mW     75.83 mW
quarter  one descriptor of 8 set bits 7.50 mW     41.55 mW    36.55 mW     85.07 mW
         every fourth cycle
full     the throughput workload      20.37 mW    105.41 mW   100.41 mW    111.07 mW
======== ============================ =========== =========== ============ ===============

Leakage at TT is about 2.8 mW of each figure, 2.7 mW of it in the macros.
The block's power at idle is mostly the trunks of the clock trees, the
register files' charge and leakage, so a chip that stops ``clk`` to an idle
unit saves most of the rest. The run record Release 3.2 gives each level's
figures by class.

Test mode
---------

The block has full scan on 29 chains at its ports. The longest holds 911
flops, so a full load takes 911 shift cycles (9.1 us at 100 MHz). The kit's
scan flop has only an inverted output, so a chain gives its data at
``scan_out`` either as shifted in or inverted, as the table says. The scan
shift check of the sign-off flow shifts every chain on the routed netlists and
gives the same lengths.

================ ============================== ============ ==========================
chains           registers                      length       at ``scan_out``
================ ============================== ============ ==========================
0 to 4, 6 to 10, the partitions, ``clk``        911 each     inverted
12 to 16,
18 to 22
5, 11, 17, 23    the partitions, ``clk``        906 each     as shifted in
24 to 26         the top, ``clk``               767 each     inverted
27               the top, ``clk``               764          as shifted in
28               the top, ``ctl_clk``           306          as shifted in
================ ============================== ============ ==========================

======================== ==============================================================
pins                     what the chip drives
======================== ==============================================================
``scan_mode``            high for the whole test and low in functional operation. It
                         bypasses the reset synchronizers, so ``rst_n`` and
                         ``ctl_rst_n`` then reach the registers directly and must be
                         controllable from the tester.
``scan_en``              high while shifting and low for capture and in functional
                         operation. It is also the test enable of our clock gates.
``clk`` and ``ctl_clk``  the same 10 ns tester clock on both pins, in phase, with the
                         divider bypassed
======================== ==============================================================

We time the functional and shift modes only, so capture runs at the tester
clock and at-speed capture is not covered. In ``shift`` every flop behind a
clock gate is timed (run record Shift timing behind the clock gates), which
needs the clock gate's view described under Hand-off views.

Spare cells and metal-only changes
----------------------------------

Each level holds islands of spare cells for later metal-only changes
(Specification, section Spare cells). An island holds non-scan flops,
two-input NAND and NOR, AOI21, OAI21, XOR2, inverters and buffers, all with
their inputs and flop clocks tied through tie cells and their outputs open.
No standard cell stands more than 50 um from an island. The spares are fixed,
and their instance names start with ``spare_``. The partition's islands stand
in each of its four instances, and a change to the partition reaches all
four. ``scripts/spare_inventory.py`` lists the islands from a level's final
DEF and checks these rules.

Each island of the partition holds 6 ``DFFHQNx1``, 8 ``NAND2x1``, 8
``NOR2x1``, 5 ``AOI21x1``, 5 ``OAI21x1``, 3 ``XOR2x1``, 6 ``INVx2`` and 4
``BUFx2`` (the partition mix), and each island of the top 3, 3, 3, 2, 2, 1, 2
and 1 of the same cells (the top mix), all RVT, with their tie cells
(``TIELOx1``). The partition's 294 spares are 1.09% of its 26,944 placed
cells without them, and the top's 266 are 1.17% of its 22,710. The farthest
standard cell stands 41.5 um from an island in the partition and 48.5 um at
the top. The top's islands stand in the channels between the partitions, in
the channel above them and in the upper arm. The table gives each island's
centre in the level's own coordinates, and its cells with their ties
(``make check-spares``, run ``release-3.2``).

============= ================ ================== ======== =============
island        level            centre (um)        cells    mix
============= ================ ================== ======== =============
``spare_0``   acct_partition   38.77, 27.27       45 + 4   partition mix
``spare_1``   acct_partition   59.29, 34.56       45 + 4   partition mix
``spare_2``   acct_partition   27.76, 90.18       45 + 4   partition mix
``spare_3``   acct_partition   77.65, 92.61       45 + 4   partition mix
``spare_4``   acct_partition   38.77, 145.26      45 + 4   partition mix
``spare_5``   acct_partition   61.24, 149.31      45 + 4   partition mix
``spare_0``   ambleside_acct   219.46, 29.97      17 + 2   top mix
``spare_1``   ambleside_acct   332.64, 35.10      17 + 2   top mix
``spare_2``   ambleside_acct   106.70, 46.44      17 + 2   top mix
``spare_3``   ambleside_acct   219.46, 92.61      17 + 2   top mix
``spare_4``   ambleside_acct   332.21, 102.60     17 + 2   top mix
``spare_5``   ambleside_acct   106.70, 128.52     17 + 2   top mix
``spare_6``   ambleside_acct   217.73, 160.38     17 + 2   top mix
``spare_7``   ambleside_acct   334.15, 164.97     17 + 2   top mix
``spare_8``   ambleside_acct   142.34, 184.95     17 + 2   top mix
``spare_9``   ambleside_acct   277.13, 194.40     17 + 2   top mix
``spare_10``  ambleside_acct   401.98, 189.81     17 + 2   top mix
``spare_11``  ambleside_acct   38.66, 214.38      17 + 2   top mix
``spare_12``  ambleside_acct   83.81, 225.99      17 + 2   top mix
``spare_13``  ambleside_acct   22.03, 244.35      17 + 2   top mix
============= ================ ================== ======== =============

In release 2.1 nine of ``spare_12``'s cells carried the first-failure
change. Release 3.0 has new base layers with that change in its logic, and
every spare of both levels is unused again: the top keeps its 238 spare
gates and flops besides 28 ties, and the partition its 270 besides 24
(``make check-spares`` in runs ``release-3.0`` to ``release-3.2``).

A metal-only change keeps the base layers (cells and fill) as they are, and
rewires only the nets it must change. Incremental routing on the database
cannot promise that. In release 1.2 its incremental passes rerouted the
neighbours of the changed nets, and the ECO moved 28 clock nets, trunks
included, although only two of them gained loads (run record ECO:
corrected-error limit). A change on release 2.0 therefore holds every wire
that it does not touch:

1. A scratch session reads the level's final DEF, not its database.
2. Every net that must stay is made a special net, with its shapes as special
   wires, which the router leaves alone.
3. The spares that the change needs are connected, and only the changed nets
   are routed.
4. The wiring of the changed nets is spliced into the patched DEF, and every
   other wire is taken from the base.

The sign-off's ``frozen`` check then holds the base layers, with
``keep = ["base_layers"]``, and a comparison of each untouched net's wiring
against the base shows that no other wire has moved.

Hand-off views
--------------

``make handoff`` collects the views of each level into ``build/handoff`` after
``make signoff``, and ``make release`` runs both from one clean build. The
manifest gives each level's sign-off verdict. Release 3.2 passes at every
level with the release bars (run ``release-3.2``). Each level's folder holds a ``MANIFEST.txt`` with the commit, the tool
versions and a SHA-256 checksum of every file.

============ ======================================================================
view         contents and what it rests on
============ ======================================================================
GDS          the merged layout. The top's GDS holds the four partitions. The kit's
             SRAM and register file have no layout and stay black boxes.
LEF          the abstract: the outline (the L at the top, the notch left free),
             pins on their edges and layers, obstructions and the supply pins
netlist      the routed Verilog netlist, the top with the partitions as instances
SPEF         parasitics at SS, TT and FF, as the sign-off timed them. The kit
             has one set of extraction rules, which serves all three corners.
Liberty      timing models at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C), with the
             insertion delay at each clock pin, each corner written in a
             session of its own. They are estimates where paths touch the
             SRAMs or register files, whose views are typical only.
SDC          one file for each mode and corner, written by the timer from a
             session set up as the sign-off's, so that port delays are resolved
             against the clock tree and nothing outside the file is read. The
             source constraints stand next to them.
cell list    the approved cell list that the flow built and used
audit        the audit of the final netlist, with its SLVT share
sign-off     the verdict lines and main figures of the level's sign-off run
============ ======================================================================

The hand-off SDC is read back into a fresh timing session on the hand-off's
netlist, SPEF and Liberty, and must give the signed-off worst setup and hold
of each mode and corner within 1 ps, or ``make handoff`` fails. Both the
session that writes the SDC and the one that reads it back take the kit's
sequential Liberty as the sign-off does, with the clock gates' falling
``CLK`` to ``GCLK`` arc unconditioned. With the kit's files as they are,
OpenSTA turns that arc off while ``scan_en`` is held at one, and in ``shift``
the partition of release 1.2 then had 681 timed endpoints instead of 11,543.
The chip's own shift timing must account for this.

Rectangular top
---------------

The router's second chip places its eight units in two columns, each beside
its egress pipeline, with the egress modifier's buffer memories elsewhere,
and takes the rectangular top. The first chip keeps the L. Both tops have the
same function, ports, registers and ``ID``, the same port budgets, clocks,
resets and test mode as given in this note, and the same partition inside.
Both carry the module and GDS top cell name ``ambleside_acct``, so a chip
instantiates one of them and reads only that top's views. The two can't
stand in one netlist or one GDS.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is a rectangle with the origin at its southwest corner. The
block uses every routing layer inside it, as the L does, so the chip routes
nothing across it. The hand-off LEF's rectangle is the block itself, and
nothing overlaps it.

============================== ==============================================
item                           value
============================== ==============================================
outline                        247.968 x 379.080 um (93,999.7 um2)
top's column                   x = 0 to 34.128 um, the full height
partitions                     101.088 x 183.600 um each, ``u_part0`` and
                               ``u_part1`` at x = 34.128 and 146.880 um,
                               y = 0, as drawn, ``u_part2`` and ``u_part3``
                               at the same x and y = 195.480 um, mirrored
                               about the x axis
============================== ==============================================

The pins stand on the west edge, on the south edge under the top's column,
and on the south edge at the foot of the channel between ``u_part0`` and
``u_part1`` (Interface document, section Pin edges). No pin is on the north
or east edge. Pins on the west edge alternate between M4 and M6, and pins on
the south edge between M5 and M7. The LEF gives every pin's exact shape, and
``VDD`` and ``VSS`` are pins on the M9 straps of the mesh.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The mesh is the L's, 2.0 um straps every 8.64 um on M8 and every 6.0 um on
M9, tied down to M7 straps and to each partition's M6 supply pins. We assume
the same bump array as over the L: each rail's bumps on a 50 um grid from the
block's origin, ``VDD`` at x and y = 25 + 50k um and ``VSS`` at x and y = 50k
um, each counted when its 16 um pad lies inside the outline. Over the
rectangle that gives 35 ``VDD`` and 28 ``VSS`` bumps, which the IR analysis
feeds as 105 and 84 source points on the M9 straps under their pads. The
points stand in ``signoff/ambleside_acct_rect.bumps.toml``, which
``scripts/bump_sources.py`` writes from the final DEF, and ``make signoff``
checks each top's committed file against its final mesh. The top's column
lies under one ``VDD`` bump column and no ``VSS`` one, and the register files
stand where they do for that reason (Specification, section Rectangular
derivative). A chip bump map that differs must be checked by rerunning our
IR analysis with it.

The 3% of static drop is shared as for the L. In the full-load window the
top's own drop is 1.38% on ``VDD`` and 1.87% on ``VSS``, both worst at a register
file's supply pin, and the partition adds its own drop, which its one sign-off run gives for
both tops (section Power grid and IR drop). The power at the three loads is
measured as for the L (``make power``, with
``signoff/power/ambleside_acct_rect_LOAD.toml``), each partition charged its
figure at the same load: 16.50, 41.41 and 105.11 mW at idle, a quarter and
full load, against the same targets.

Clocks
~~~~~~

The rules of section Clocks hold unchanged, the 20 ps of skew between the
clock pins included. The derivative's tree is shorter than the L's, because
its partitions lie closer to the top's logic. In the flow's finish-stage
report, which is not the sign-off's timing, the mean insertion at the
registers is 342.7 ps at SS and 202.6 ps at FF for ``clk`` (409.3 and 240.9
ps in the L) and 361.1 and 203.4 ps for ``ctl_clk``. The chip balances its
tree to the Liberty views of the top it takes, which carry the signed-off
insertion at each clock pin.

The scan chains are those of section Test mode. The top's chains are
stitched anew in the derivative's placement with the same number of flops on
each, so their lengths and what they give at ``scan_out`` are the L's. The
top is given 11 islands of spare cells of the top mix, with no standard cell
more than 50 um from one, and ``make check-spares-rect`` lists them from its
final DEF.

Hand-off
~~~~~~~~

``make handoff`` collects the derivative's views into
``build/handoff/ambleside_acct_rect``, beside the partition's and the L's
folders, and ``make release`` builds and signs off all three from one clean
build. The views are built and read back as for the L (section Hand-off
views), on the derivative's own layout and sign-off run. Its files carry the
module's name, as the L's do, and the first line of its ``MANIFEST.txt``
names the top: "ambleside_acct hand-off, the rectangular top of the router's
second chip" (the L's says "the L top of the router's first chip").

================================================== ==========================================
file                                               view
================================================== ==========================================
``ambleside_acct.gds``                             the merged layout with the four partitions
``ambleside_acct.lef``                             the abstract: the rectangle, pins,
                                                   obstructions and supply pins
``ambleside_acct.v``                               the routed netlist, the partitions as
                                                   instances
``ambleside_acct_ss.lib``, ``_tt``, ``_ff``        timing models with the insertion delay at
                                                   each clock pin
``ambleside_acct_ss.spef``, ``_tt``, ``_ff``       parasitics as the sign-off timed them
``ambleside_acct_MODE_CORNER.sdc``                 one file for each of ``func`` and
                                                   ``shift`` at SS, TT and FF, the source
                                                   constraints in ``source/``
``approved.txt``, ``audit.txt``, ``signoff.txt``   the cell list, the audit of the final
                                                   netlist and the sign-off's figures
================================================== ==========================================
