Integration notes
=================

ambleside-acct is placed once for each egress pipeline, eight times on the
router chip. It is a hard L-shaped block in a box of about 456 x 268 um, with
the northeast 339 x 72 um notched out for the egress modifier's buffer
memories. The outline figures are estimates until RTL freeze. The ports and
registers are given in the Interface document, and the design and its
derivations in the Specification.

The chip must guarantee the clock relation and pin skew, running clocks and
minimum lengths for the resets, the port budgets, the test-mode controls and
the bump array that our IR analysis assumes. Each is given in its section
below.

Outline and pins
----------------

All signal pins are on the west edge of the upper arm and the channel, and on
the south edge at the feet of the three channels between the partitions. No
pin is placed on the notch edges, on the north edge of the upper arm, on the
east edge, or on the south edge under a partition.

======= ============================ ===================================== =======
edge    span                         pins                                  count
======= ============================ ===================================== =======
west    upper arm and channel,       ``clk``, ``ctl_clk``, ``rst_n``,      280
        y = 184 to 268 um            ``ctl_rst_n``, ``desc_valid``,
                                     ``desc_ready``, ``desc_bitstring``,
                                     ``desc_si``, ``desc_len``
south   channel P0 to P1,            ``s_axi_*`` (106), ``irq``,           130
        x = 101.1 to 112.8 um        ``scan_mode``, the scan chains of P0
                                     and of the top
south   channel P1 to P2,            ``scan_en``, the scan chains of P1    13
        x = 213.8 to 225.5 um
south   channel P2 to P3,            the scan chains of P2 and P3          24
        x = 326.6 to 338.3 um
======= ============================ ===================================== =======

The block uses all routing layers up to M9 inside its outline (M1 to M7 for
signals, M8 and M9 for its power mesh), so the chip routes no signal across
it. The notch is outside the block and is free for the chip.

Clocks and resets
-----------------

``clk`` is the 1.1 GHz core clock (909 ps). ``ctl_clk`` must come from the
same source, divided by 2, with its rising edges on every other rising edge of
``clk``. Either parity of ``clk`` edge may be chosen. The block times all
paths between the two as a synchronous 2:1 pair and has no synchronizer
between them.

The skew between the ``clk`` and ``ctl_clk`` pins must stay within 20 ps at
every corner and in both modes. The two clocks enter on separate ports, so our
timing cannot see how the chip's branches to them differ, and no synchronizer
absorbs the difference. Our constraints add the 20 ps to the uncertainty
between the two clocks (47 ps for setup, 28 ps for hold). A larger skew would
break hold paths that we closed at small slack. For scale, 200 ps of
unshared branch at 5% OCV is already 20 ps, so the chip should split the two
clocks as close to our pins as it can.

Our clock pins are sinks of the chip's tree. The Liberty model gives our
insertion delay at each clock pin, and the chip drives both pins early by it,
so that our port registers line up with the chip's registers.

``rst_n`` (core) and ``ctl_rst_n`` (control) are active low and asynchronous
at the pins. Each is synchronized inside the block, on assertion and on
release. The chip must keep both clocks running while either reset is low, and
must hold each reset low for at least its minimum length:

================ ============================== =============================
reset            minimum low time               equal to
================ ============================== =============================
``rst_n``        16 ``clk`` cycles              about 14.5 ns
``ctl_rst_n``    8 ``ctl_clk`` cycles           about 14.5 ns
================ ============================== =============================

The resets may be applied alone or together. After ``rst_n`` is released the
block zeroes its counters for 256 cycles and keeps ``desc_ready`` low until it
has done so.

Port budgets
------------

The chip must meet these budgets at our pins. They are measured against the
mean clock arrival at our port registers, and the minimum external delay is
zero at all ports.

============================== ========= ============ =================================
ports                          mode      clock        the chip's share
============================== ========= ============ =================================
``desc_*`` inputs              func      ``clk``      data at our pins within 360 ps
                                                      of the clock edge
``desc_ready``                 func      ``clk``      410 ps from our pin to the chip's
                                                      register, setup included
``s_axi_*`` inputs             func      ``ctl_clk``  data at our pins within 900 ps
``s_axi_*`` outputs, ``irq``   func      ``ctl_clk``  900 ps from our pin to the chip's
                                                      register, setup included
all ports                      shift     tester       4.0 ns in and out
============================== ========= ============ =================================

Our inputs are timed as driven by a ``BUFx2_ASAP7_75t_R`` and our outputs into
a 5 fF load. A weaker driver, or a longer wire at an output, must be buffered
at our pin by the chip.

Power and bumps
---------------

The static IR limit of the block is 3% on VDD and on VSS, measured from the
bumps. We assume that each rail's bumps are 50 um apart and staggered against
the other rail's, which puts about 40 bumps of each rail over the L. Each bump
has a 16 um pad, and our IR analysis models it as source points on the M9
straps under that pad. The drop before the bumps (package and bump) is the
chip's. A chip bump map that differs from this assumption must be checked by
rerunning our IR analysis with it. The 256x128 SRAMs are taken at 3 mW each
and the 64x64 FIFO macros at 1 mW each, active every cycle.

Test mode
---------

The block has full scan on 29 chains, ``SCAN_CHAINS`` = 4 x 6 + 4 + 1 (six
for each partition, four for the top's core domain and one for the control
domain). No chain is longer than 1,500 flops, so a full load takes 1,500 shift
cycles (15 us at 100 MHz).

The chip must provide the following in test mode:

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
                         divider bypassed. The 20 ps skew limit holds here as well.
======================== ==============================================================

We time the functional and shift modes only, so capture runs at the tester
clock and at-speed capture is not covered.

Hand-off views
--------------

The Makefile builds all views from one clean build.

============ ======================================================================
view         contents
============ ======================================================================
GDS          the merged layout of the top, the four partitions and all macros
LEF          the abstract: the L outline (the notch left free), pins on their
             edges, routing blockages and the M9 supply pins
Liberty      timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), with the
             insertion delay at each clock pin
netlist      the routed Verilog netlist with the partitions as instances
SPEF         parasitics at SS and FF, for the top and for the partition
SDC          one file for each mode, ``func`` and ``shift``, as signed off
============ ======================================================================
