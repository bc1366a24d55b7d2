Specification
=============

ambleside-acct is the BIER accounting unit of one egress pipeline. It takes
one packet descriptor a cycle (a set identifier, a 256-bit BitString and a
byte length), and for each set bit it adds one to that BFR-id's packet counter
and the length to its byte counter. The 4,096 counters are kept in sixteen
single-port 256x128 SRAMs, four in each of four identical hardened partitions
(``acct_partition``, placed as ``u_part0`` to ``u_part3``). The top level
(``ambleside_acct``) holds the descriptor FIFO, the set-bit compactor, the
distributor and the AXI4-Lite control port.

The block is built on ASAP7 with the approved cell list and runs at 1.2 GHz
(833 ps) at the SS corner. This is release 3.2. Release 3.0 was a new
implementation of both levels from synthesis to GDS, release 3.1 kept its
partition and L top and added a rectangular top, and release 3.2 corrects
the injection of a same-bit pair in the partition's RTL and lays out all
three levels again. The design keeps the function of release 2.1, with that
correction, its register map and its ``ID`` value
(``0x4143_0101``), and it closes at the same 833 ps, but it draws less power at idle, at a quarter of line rate and at full
load (section Power and IR drop). Release 2.1, and release 1.2 at 1.1 GHz
(909 ps), are built at their own commits. The block has about
120,000 placed instances and 21 SRAM macros. What software and the
neighboring logic see at the ports and in the registers is fixed in the
Interface document. The counter word, its ECC code
and the mapping of a bit to its partition, bank and address are given there,
in the sections Counter word and Counter index and BFR-id. Note that any 16
consecutive bit positions land in 16 different banks, which the throughput
figures below rely on.

Release 3.1 adds a second top for the router's second chip, a rectangle with
no notch (section Rectangular derivative). It has the L's RTL, its hardened
partition and its synthesized top netlist, and a floorplan of its own. Both
tops are the module ``ambleside_acct``, so a chip takes one or the other.

Units
-----

A descriptor enters at the west pins, waits in the FIFO, and is turned by the
compactor into lane groups of at most ``W`` set-bit indices a cycle
(``W`` is ``COMPACT_WIDTH`` in the package ``acct_pkg``). The distributor
sends each lane to the partition that owns its bit, where it joins the queue
of its bank. Each bank then runs a read-modify-write on its SRAM word.

================================ ============================================================= =============
top unit                         function                                                      instances
================================ ============================================================= =============
descriptor input and FIFO        input registers at the west pins, a 64-entry FIFO of          2,000
                                 274-bit descriptors in five ``fakeregfile_64x64`` behind
                                 one wrapper, registered ``desc_ready``
compactor                        one packet a cycle up to ``W`` set bits, otherwise            7,000
                                 ``W`` set bits a cycle
distributor                      16 credit counters, per-bank demand check, lane valids        2,500
                                 for each partition, one relay stage in the channel
control port                     AXI4-Lite slave and registers on ``ctl_clk``, command path    3,500
                                 to the core, result and error log, ``irq``
infrastructure                   reset synchronizers, clock gates, scan-mode reset bypass      1,000
total                                                                                          16,000
================================ ============================================================= =============

================================ ============================================================= =============
partition unit                   function                                                      instances
================================ ============================================================= =============
lane input                       input registers at the north edge                             600
bank queues                      four queues of 16 entries, each taking up to ``W`` writes     7,000
                                 a cycle
scheduler                        read and write slots and a command register for each bank     800
read-modify-write                read, correct, forward, add, encode and write back, for       16,000
                                 each bank
init, errors, response           zero-fill after reset, ECC event reporting, results in        1,600
                                 four 32-bit beats
total                                                                                          26,000
================================ ============================================================= =============

Instance counts are estimates. The trial synthesis replaces them when the
outline is frozen.

Descriptor input and FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptor (256 + 4 + 14 = 274 bits) is registered at the west pins and
written into a FIFO of 64 entries, built from five 64x64 register-file macros
side by side (320 bits, 46 of them unused). The clock of each macro port is
gated by that port's enable, and a descriptor that finds the FIFO empty
bypasses the macros. In steady traffic the macros therefore draw little power.
``desc_ready`` is a register output. It falls while the FIFO has no room left
for the descriptors that the input pipeline may still hold behind it.

Compactor
~~~~~~~~~

A chain of ``W`` find-first-set units over 256 bits does not fit 833 ps
without fractional drives and complex gates. The compactor is a feed-forward
rank pipeline instead. In one or two stages it computes, for each set bit, its
rank among the set bits of the packet (segment popcounts, then a prefix sum).
In cycle ``j`` of a packet, lane ``k`` carries the bit whose rank is
``j*W + k``. The only loop left is the cycle counter ``j``. A lane group never
mixes two packets, so a packet of ``n`` set bits takes ``ceil(n/W)`` cycles,
and a packet with at most ``W`` set bits takes one. A packet with no set bit,
or of a disabled set, takes one cycle and raises no lane valid.

``W`` is planned at 8. The trial synthesis sets it between 6 and 8 so that the
top comes nearest its 16,000 instances, and ``CONFIG`` reports it.

Distributor and lane bus
~~~~~~~~~~~~~~~~~~~~~~~~

For the next lane group the distributor counts the demand on each of the 16
banks, and it issues the group only when all 16 banks have credits for their
shares. Each bank queue starts with 16 credits and returns one credit pulse for
each entry it dequeues. The lane payload is common to the four partitions:
``W`` six-bit indices (``i[7:2]``), the set identifier and the length, which
is ``6W + 18`` wires (66 at ``W`` = 8). Each partition also gets a separate
set of ``W`` lane valids.

Payload, valids and credits pass one relay register stage in the channel. P3
needs it because it lies about 390 um of wire from the distributor, and we
give the other partitions the same stage so that all four credit loops have
one length. The loop takes about 8 to 10 cycles. A bank drains at most one
entry every two cycles, so no more than 5 of its 16 entries are tied up in the
loop, and the rest absorb the uneven demand of random traffic.

Control port
~~~~~~~~~~~~

The AXI4-Lite slave and the control-domain registers run on ``ctl_clk``. The
core-domain registers (``SET_ENABLE``, the ECC counts and log, ``INJ_CTRL``)
live on ``clk`` and are reached through a request and response path between
the domains. A counter command is sent to the owning partition's bank
scheduler, one at a time, and its 112-bit result comes back on ``rsp_data`` in
four beats (the Interface document, section Partition ports).

The two clocks are a synchronous 2:1 pair, so signals cross between them
through plain registers. A control-domain signal is stable for two ``clk``
cycles, and the core acts on a request once. The core holds its signals to
the control domain for at least two ``clk`` cycles, so that a ``ctl_clk`` edge
takes it whichever phase it starts in.

Corrected-error limit
~~~~~~~~~~~~~~~~~~~~~

The control port raises an interrupt when corrected errors pile up
(``ECC_CORR_LIMIT`` and bit 1 of ``IRQ_ENABLE`` and ``IRQ_STATUS``, Interface
document, section Interrupt). It compares ``ECC_CORR_COUNT``, which it reads
straight from the core's flops, with the limit, and registers the result as
``at_limit``. That compare is a ``clk`` to ``ctl_clk`` path of one core cycle
with the 47 ps crossing uncertainty, and nothing else is compared in that
cycle. The ``armed`` flag, the status and enable bits and ``irq`` follow one
``ctl_clk`` cycle each. To take the 32-bit limit, the write data is captured
at all 32 bits.

Release 1.2 added this function as an ECO on the routed top of release 1.1.
Release 2.0 has it in the RTL of the control port, so the top is synthesized
and laid out with it like any other logic. At 833 ps the compare's path has
about 685 ps for the count's clock-to-output, the compare and the wire, with
no late clock. In release 1.2 the ECO's compare was spread along the channel
between P1 and P2 and took 777 ps of data, with ``at_limit`` clocked about
28 ps late, so the same layout would miss by about 90 ps. The compare must
therefore stand beside the count's registers, and this path is the first one
read at every placement of the top (group ``corr_count_to_at_limit`` of
``scripts/path_groups.tcl``). An RTL change for this path must keep the
arming rules of the Interface document and pass the locked testbench.

First-failure capture
~~~~~~~~~~~~~~~~~~~~~

From release 2.1, ``ECC_LAST_FAIL`` keeps the first uncorrectable detection
since the count was last cleared, and ``ID[7:0]`` reads 1 (Interface
document, sections Registers and First failure). In ``u_core_ctl`` the count
(through ``uncorr_sum``) and the failure's index (through ``low_valid``,
``high_valid`` and their keys) take a detection at the same edge, and at the
clear's edge the count keeps the detection in flight. The register must take
that detection too, even when it was valid, so with ``uncorr_clear`` the
clear's core cycle:

- the valid bit's next state is "detection, or valid and no clear";
- the index loads on "detection, and not valid or clear".

A detection one edge earlier was taken before the clear and is dropped with
the old count. The change is combinational, adds no flop and keeps every
latency.

Release 2.1 made this change in metal only, on the base layers of release
2.0.1 (section Spare cells), as a patch that make applied to a copy of the
sources. From release 3.0 it is part of the RTL. The clear reaches
the new gates from ``u_ctl_port``'s ``uncorr_count_clear`` on ``ctl_clk``
through ``request_edge[3]``, so it is a ``ctl_clk`` to ``clk`` path of one
core cycle less the 47 ps crossing uncertainty, and it is read first. The
identifier is a constant of the read multiplexer in ``u_ctl_port``, and only
bit 0 of the ``ID`` read changes.

Bank queues and scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank queue holds 16 entries of 22 bits (set identifier, ``i[7:4]`` and
length) and takes up to ``W`` writes a cycle, because all ``W`` lanes of a
group can fall into one bank. Inside a partition all banks share one slot
phase, which starts with the partition's registered reset. Even cycles are
read slots and odd cycles are write slots.

A counter command goes to a one-entry command register in the owning bank's
scheduler, not into the queue. It is taken at the next read slot, ahead of the
queue, and returns no credit. Order is decided here: a read-and-clear sees
all operations issued to the bank before it, and updates still in the queue
or upstream are counted after the clear.

Read-modify-write pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

An operation is issued in a read slot and writes its word back exactly 7
cycles later, which is always a write slot. A bank issues at most one
operation in two cycles, so it has at most four in flight.

===== ================================================================
cycle step
===== ================================================================
-1    the scheduler picks the command register, else the queue head
0     read slot, the request register drives the SRAM
1     SRAM read, the word goes straight into the SRAM output register
2     syndrome, and the forwarding hit select is computed and registered
3     correction, and the mux of the own word against the in-flight states
4     add (length into the byte count, one into the packet count)
5     encode the check bits
6     write word (raw when bad), an armed injection flips its bits here
7     write slot, the word is written at the end of the cycle
===== ================================================================

The new state from the add of cycle 4 is written into the forwarding history
(section Forwarding and ECC), and cycles 5 and 6 encode and write back the
history's newest entry. The SRAM is clocked only at the edges where it takes
an access (section Clock tree), and the output register takes the SRAM's
output only in the cycle after a read.

The stage boundaries are the RTL's to tune. The read-to-write distance of 7
cycles and the slot parity are fixed, because the forwarding below depends on
them.

Forwarding and ECC
~~~~~~~~~~~~~~~~~~

An operation read at cycle ``t`` cannot see in the SRAM the writes of the
operations issued at ``t-2``, ``t-4`` and ``t-6``, which land at ``t+5``,
``t+3`` and ``t+1``. The one issued at ``t-8`` wrote at ``t-1`` and is seen.
So a read that finds an older operation on the same address still in flight,
or written back too late for it to see, takes the newest such operation's new
state instead of the SRAM data. The forwarded state is the state of the word
that the older operation writes:

* An update forwards its new count and its uncorrectable flag.
* A read forwards the count that it writes back.
* A read-and-clear forwards a zero count and a cleared uncorrectable flag.
  Its flag goes only to its response.

A forwarded operation ignores its own syndrome, because the SRAM word it read
is stale. An update behind a bad word inherits the flag, and it is neither
updated nor logged. A corrected error is therefore counted once for each
corrupted word, by the operation that read that word from the SRAM and wrote
it back clean. An uncorrectable word is written back as read, and each
operation that reads it from the SRAM counts a detection and sets
``IRQ_STATUS``. For example, a bad counter that gets one update every 20
cycles counts one detection per update until a read-and-clear writes it clean.

An injected flip is seen only if the counter stays idle until its next SRAM
read. Operations issued 2, 4 or 6 cycles after the one that carried the flip
take its forwarded count and write a clean word over it.

The forwarding loop runs from the newest in-flight state through a mux and
the add back into that state. The plan closed it in one cycle (hit select
register, two-level mux, 64-bit add, result register). Because operations on
a bank start only every other cycle, and the history does not move between
cycles 3 and 4, we give it two: the mux (own corrected word against
the three in-flight states, by a hit select registered in cycle 2) ends in a
register at cycle 3, and the 64-bit byte add and the 48-bit packet add beside
it fill cycle 4 alone. The newest state an operation can need is that of the
operation two cycles ahead, which leaves its add at the end of cycle 2 of the
younger one and is in place before the mux. A saturating
add would lengthen the add stage, which is why the counters wrap.

The in-flight states are kept in a history of the last three merge slots
(the slots in which an operation of the bank is in cycle 4). From release 3.0
the history is a ring of three slots (generate block ``g_slot``), each behind
a clock gate of its own (``g_slot[k].u_history_gate``), with a one-hot pointer
to the newest entry. A move writes the new state into the slot after the
newest, which holds the oldest entry, and turns the pointer to it, so one slot
takes a clock edge where release 2.1 clocked all three. The valid bits are
still kept by age, newest first, and shift at every merge slot. The
write-back and the encoder read the newest slot through a three-way AND-OR by
the pointer.

The history moves at a merge slot in which an operation is merging or any
entry is valid. Only an empty history stands still. The hit select
(``next_select``) is worked out by age in cycle 2, for the history as it
will stand after the next move, and it counts on that move even when the merge
slot is empty. For example, operation A updates counter X, the next two read
slots of its bank are empty, and B reads X six cycles after A. In B's cycle 2
the valid bits put A one place older than the newest entry. Had the pointer
stood still at the empty merge slot between, that place would hold the entry
before A, B would miss A and start from the stale SRAM word, and A's update
would be lost (Design review, finding P4).

The select is registered as a one-hot over the physical slots. A hit on the
merging operation selects the slot after the newest, where the move will put
it, and a hit on the newest or the older entry selects the slot where that
entry already stands. The forwarding mux, the add and every latency are those
of release 2.1.

Throughput
----------

A bank's SRAM is single-port, and one read-modify-write takes a read slot and
a write slot. Each bank therefore does one update every two cycles, and the 16
banks give 8 updates a cycle at most.

At compactor width ``W`` the unit takes one packet a cycle if it has at most
``W`` set bits. The throughput workload is defined exactly as back-to-back
packets of ``W`` set bits in which every two consecutive packets touch ``2W``
different banks. Such a workload runs at one packet and ``W`` updates a cycle,
because no bank gets more than one update in two cycles. At ``W`` = 8, packets
with bits 0 to 7 set alternating with packets with bits 8 to 15 set touch all
16 banks in each pair of cycles. A stream of identical packets with bits 0 to
7 set reaches only 8 banks and runs at 4 updates a cycle.

====== ============================ ==================== ======================= ==============
``W``  packet a cycle up to         fully set BitString  even workload           random spread
                                                         (updates a cycle)       (expected)
====== ============================ ==================== ======================= ==============
8      8 set bits                   32 cycles            8                       about 7
7      7 set bits                   37 cycles            7                       a little under 7
6      6 set bits                   43 cycles            6                       about 6
====== ============================ ==================== ======================= ==============

A fully set BitString takes ``ceil(256/W)`` cycles. The sign-off goals hold
the measured updates a cycle at 0.99 ``W`` or more, the fully set cycles times
``W`` at 259.5 or less (256, 259 and 258 for ``W`` = 8, 7 and 6), and ``W``
between 6 and 8. The workload run of the testbench prints these figures and
the random-spread rate.

The random-spread figure is an estimate. With bits at random positions, each
update falls into any of the 16 banks with probability 1/16. At ``W`` = 8 two
packets bring 16 updates in the two cycles in which each bank can serve one,
so demand meets the banks' whole capacity and nothing is left to absorb the
uneven spread. Without queues, the 16 updates of a two-cycle window would
occupy 16(1 - (15/16)^16), about 10.3 banks, and the rate would be about 5.2
updates a cycle. The queues let a bank carry its surplus to later slots. With
4 or 5 of its 16 entries tied up in the credit loop, a bank evens out its
load over about 12 read slots. In such a window a bank receives ``X``
updates, ``X`` binomial with 192 trials and mean 12, and serves ``min(X, 12)``
of them. ``E[min(X, 12)] / 12`` is about 0.89, which gives about 7.1 updates a
cycle. At ``W`` of 6 or 7 the demand stays below the capacity and random
spreads run close to ``W``.

Resets
------

``rst_n`` resets the core domain (``clk``) and ``ctl_rst_n`` the control
domain (``ctl_clk``). Both are asynchronous at the pins, and each is asserted
and released through a two-stage synchronizer in its domain, followed by a
registered reset that fans out to the domain. The core's registered reset
reaches each partition through one more register stage (the partition's
``rst_n`` port). Every register resets synchronously. Each domain keeps a
registered view of the other's reset and ignores requests from the other
while that view is active. Both clocks must run during either reset.

A domain is in reset while its registered reset is active. The registered
reset holds ``desc_ready``, the AXI readies and all valids low, so no port
accepts a transfer while the logic behind it is in reset. Note that the
registered reset is set at the second or third edge after the pin falls, and a
transfer taken at those edges is cleared with the rest of the domain.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be held low for at least 16 ``clk`` cycles, and ``ctl_rst_n``
for at least 8 ``ctl_clk`` cycles. Both are 16 ``clk`` cycles (about 13.3 ns),
so one pulse of that length on both pins meets both.

Each copy of the reset is asserted for the pin's low time, give or take one
cycle, because release passes the same stages as assertion. The length must
cover the whole chain, so that there is a stretch in which both sides of each
handshake are in reset together. The chain for ``rst_n``, counted in ``clk``
edges from the first edge after the pin falls, is as follows. The first stage
takes the pin one edge late if the pin falls close to an edge.

================================================================ ===========
step                                                             latest edge
================================================================ ===========
first synchronizer stage takes the pin                           2
second stage, which is the registered reset                      3
top registers and valids cleared, relay reset register set       4
partition reset register set                                     5
partition registers cleared                                      6
control domain's registered view set (next ``ctl_clk`` edge)     6
control-side command and result state cleared                    8
================================================================ ===========

The whole core and the control domain's view of it are in reset by edge 8, so
16 cycles gives about twice what the chain needs. For ``ctl_rst_n``, counted
in ``ctl_clk`` edges, the synchronizer takes edges 2 and 3, and its second
stage is the registered reset. The readies are gated by it at once, and the
AXI port and ``irq`` are cleared at edge 4. The core's registered view is set
half a ``ctl_clk`` cycle after edge 3, and the core side of the command and
result crossing is cleared by edge 4. With 8
cycles, both sides of that crossing are in reset together for about three
cycles.

Init sweep
~~~~~~~~~~

When the partition's registered reset ends, each bank writes zero to all 256
of its words, one a cycle, with no reads. The sweep takes 256 cycles, and the
16 banks run it in parallel. Counters therefore start from zero after each
core reset (an all-zero word is a valid codeword).

Until all four partitions report ``init_done``, ``desc_ready`` stays low and a
counter command ends with error. The exact cycle in which ``desc_ready`` rises
depends on the RTL's register stages, so the testbench waits for
``desc_ready`` or ``STATUS[1]`` rather than counting cycles.

One reset alone
~~~~~~~~~~~~~~~

The outcomes are listed in the Interface document, section Resets. The design
gets them as follows.

``rst_n`` alone clears the FIFO, the compactor, the distributor, the
partitions and the core-domain registers, and the sweep then zeroes all
counters. A command in flight ends with error and no result, because the
control domain sees the core's reset through its registered view and closes
the command there. ``SET_ENABLE`` follows ``rst_n`` only. An access to a
core-domain register during a core-only reset is held with its readies low
until the core is out of reset, and it is then performed. A ``CMD`` write in
that time is answered at once and ends with error.

``ctl_rst_n`` alone clears the AXI port and the control-domain registers, and
``irq`` falls with ``IRQ_STATUS``. Counting goes on. A command already sent to
the core still runs, so a read-and-clear still clears, but its result is
dropped because the control side that would take it is in reset. The set
enable mask is kept, so a control reset does not change what is counted.

Clocks
------

``clk`` has a period of 833 ps. Setup is signed off at SS (0.63 V, 100 C), and
hold at SS and at FF (0.77 V, 0 C). ``ctl_clk`` has a separate port and a
period of 1,666 ps. It is ``clk`` divided by 2 from the same source, rising on
every other rising edge of ``clk``, and it is declared as a generated clock of
``clk``. The two are timed as a synchronous 2:1 pair with no synchronizer
between them. In scan shift both clock ports carry the 10 ns (100 MHz) tester
clock.

Because the two clocks enter on separate ports, the skew between the pins is
not seen by our timing, and nothing between them can absorb it. Chip
integration must keep that skew within 20 ps at every corner (the Integration
notes, section Clocks and resets), and the constraints add those 20 ps to the
uncertainty between the two clocks. A hold path at zero slack would otherwise
fail by the unshared skew. As an example, 200 ps of unshared clock branch on
the chip at 5% OCV is 20 ps.

Margins and budgets
-------------------

==================================================== ===========================================
margin                                               value
==================================================== ===========================================
setup uncertainty                                    27 ps
hold uncertainty                                     8 ps
setup uncertainty between ``clk`` and ``ctl_clk``    27 + 20 = 47 ps
hold uncertainty between ``clk`` and ``ctl_clk``     8 + 20 = 28 ps
on-chip variation                                    5% late and early derate
SRAM timing arcs                                     10% derate, because the views are typical only
hold at the SRAM inputs                              about 50 ps of slack at all corners
port driver and load                                 ``BUFx2_ASAP7_75t_R`` and 5 fF at all ports
==================================================== ===========================================

The 256x128 SRAM gives its read data 218 ps after the clock. With the 10%
derate that is about 240 ps into the register beside it, which leaves more
than half the cycle. The same typical view stands in at SS and FF, so we keep
about 50 ps of hold slack at the SRAM inputs at both corners. The 200 um2 of
hold buffers in the partition's area budget pay for it.

Port budgets
~~~~~~~~~~~~

The port budgets are external delays, measured against the mean clock arrival
at the port registers, so our insertion delay neither adds to nor takes from
the chip's share. The minimum external delay is zero at all ports.

============================== ========= ============ ================ =====================
ports                          mode      clock        external delay   left inside
============================== ========= ============ ================ =====================
``desc_*`` inputs              func      ``clk``      360 ps input     446 ps to the input
                                                                       registers
``desc_ready``                 func      ``clk``      410 ps output    396 ps from its
                                                                       register
``s_axi_*`` inputs             func      ``ctl_clk``  900 ps input     739 ps
``s_axi_*`` outputs, ``irq``   func      ``ctl_clk``  900 ps output    739 ps
all ports                      shift     tester       4.0 ns in and    about 6 ns
                                                      out
============================== ========= ============ ================ =====================

The inside figures take the 27 ps setup uncertainty off the rest of the
period, for example 833 - 360 - 27 = 446 ps for the descriptor inputs and
1,666 - 900 - 27 = 739 ps for the AXI inputs. The budgets in ns are those of
release 1.2, so the inside of the block gives up the whole 76 ps of the
shorter period. The AXI pins are on the south edge at the foot of the channel
between P0 and P1, about 200 um of wire from the control port (estimate),
which fits 739 ps with room to spare.

Partition budgets
~~~~~~~~~~~~~~~~~

All the partition's ports are registered on both sides. Its constraints give
each input and output an external delay of 500 ps, 60% of the period, which
is the top's share for its wiring and relay stage in the channel. Inside the
partition that leaves 833 - 500 - 27 = 306 ps between a pin and its register.
In release 1.2 the partition's worst input path (a lane valid into a queue
entry's clock-gate enable) took 284 ps, so 22 ps are left over. The flat
timing check holds the sum of both sides.

Threshold voltage
-----------------

The 76 ps that the shorter period takes must come from placement and sizing
driven by the paths at 833 ps, and from threshold voltage. LVT cells have no
limit. SLVT logic cells may make up at most 35% of each level's instances
(release 1.2 had 1.8% in the partition and 7.0% at the top), and the audit of
each final netlist reports the share. SLVT flops and clock gates stay off the
cell list. Repair swaps a cell to a lower threshold only where a path needs
the slack, after placement and again after the clock tree, and never as a
blanket, because every swap adds leakage and IR drop.

Repair leaves many SLVT cells on paths that have slack to spare by the end.
From release 3.0 the block must leak no more than release 2.1, so from
release 3.0.1 a stage after the last repairs swaps such cells back. Every SLVT logic cell whose pins all keep more
than 60 ps of setup slack at SS takes its LVT twin, judged one cell at a time
on the timing left by the swaps before it, so a path loses at most one cell's
step below 60 ps. A swapped cell whose pins then fall under 30 ps takes its
SLVT master back. The twins have the same outline and pins, so the routing
stands. Registers, clock gates, clock-tree cells and spares keep their
masters, so no clock arrival moves. A swapped cell is slower on its own
paths, but its inputs load their driver less, so the driver's other
branches arrive earlier at FF. Swapped cells that load a net of the worst
hold path at FF therefore take their SLVT masters back, one path at a time,
until hold at FF is where it was before the swap. The stage stops if hold at
FF is still worse, if the slew, capacitance or fanout misses grow, or if
setup at SS ends below both its value before the swap and 30 ps.

Sizes
-----

A partition's area is the sum of its cells, taps, hold buffers and SRAMs,
divided by the 54% utilization. Utilization counts standard cells, taps and
macros over the core area, as the sign-off tool and the router report it.

============================================================ ================
item (estimate)                                              area (um2)
============================================================ ================
standard cells after the clock tree and repair               4,500
taps                                                         90
hold buffers at the SRAM inputs                              200
four ``fakeram_256x128`` (16.72 x 84 um each)                5,618
total                                                        10,408
core area at 54%                                             about 19,300
outline, 105 x 184 um                                        19,320
============================================================ ================

The 184 um height holds two SRAMs (168 um) in a column, and the 105 um width
leaves about 71 um between the two SRAM columns for the bank logic.

The block's bounding box follows from the partitions. Four partitions and
three 12 um channels make the width, 4 x 105 + 3 x 12 = 456 um. The height is
the partition row, the 12 um channel above it and the 72 um upper arm,
184 + 12 + 72 = 268 um. The notch at the northeast is 339 x 72 um, 24,408 um2,
which is a fifth of the 122,208 um2 box. The 16,000 top-level instances, at
the partition's density of about 0.17 um2 an instance, need about 2,800 um2,
and the five FIFO macros add 1,170 um2. Together they fill about 47% of the
117 x 72 um upper arm.

The figures above are the plan's estimates. The outline was fixed at RTL
freeze from the synthesized area, and the sign-off limits hold each level's
die area to it.

=================================== ============== ===========================
item                                plan           frozen
=================================== ============== ===========================
partition core                      105 x 184 um   101.088 x 183.600 um
                                                   (18,560 um2)
channels between partitions         12 um          11.664 um
channel above the partition row     12 um          11.880 um
bounding box of the L               456 x 268 um   439.344 x 267.570 um
                                                   (117,555 um2)
notch at the northeast              339 x 72 um    326.592 x 72.090 um
                                                   (23,544 um2, 20.0%)
upper arm                           117 x 72 um    112.752 x 72.090 um
area of the L                       97,800 um2     94,011 um2
=================================== ============== ===========================

The sign-off command reports a level's die area as its bounding box, so the
top's ``die_area_um2`` is the box's 117,555 um2 and not the 94,011 um2 of the L
itself. The run record RTL freeze gives the cell counts behind these
figures.

Floorplan
---------

The outline is an L. The partitions stand in one row along the south edge,
with 11.664 um channels between them and an 11.880 um channel over the whole
width above the row. The top-level logic and the FIFO sit in the upper arm at
the northwest. The figure gives the frozen outline in um.

::

           x=0        112.752                                          439.344
  y=267.570 +------------+ . . . . . . . . . . . . . . . . . . . . . . . . +
            | FIFO macros|                                                 .
            | compactor  |           notch (not part of the block)         .
            | distributor|                                                 .
            | control    |                                                 .
  y=195.480 |            +-------------------------------------------------+
            |        channel: lane bus, relay stage, clock trunk           |
  y=183.600 +-----------+--+-----------+--+-----------+--+-----------------+
            |    P0     |  |    P1     |  |    P2     |  |       P3        |
            |           |  |           |  |           |  |                 |
  y=0       +-----------+--+-----------+--+-----------+--+-----------------+
            0    101.088   112.752        225.504        338.256   439.344

Data flow
~~~~~~~~~

Descriptors enter at the west pins of the upper arm and the channel, and pass
the input registers, the FIFO, the compactor and the distributor from west to
east within the arm. The lane bus then goes through the relay stage in the
channel, down into P0 below, and east along the channel to P1, P2 and P3. P3
lies across the bend, about 390 um of wire from the distributor. The FIFO
macros stand in a row along the north edge of the upper arm with their pins
facing the descriptor input registers. The control port is at the south side
of the arm, above P0. Its AXI pins, ``irq`` and the scan pins are on the south
edge at the feet of the channels between the partitions, so that their wires
run north in a channel, whose rows take buffers. The plan put them below P0,
but a wire over a partition can take no buffer, and at about 190 um of M7
from a ``BUFx2_ASAP7_75t_R`` driver it reached 75 fF and over 600 ps of slew.
The channel between P0 and P1 holds the AXI pins, ``irq``, ``scan_mode`` and
the chains of P0 and of the top. The channel between P1 and P2 holds
``scan_en`` and P1's chains, and the one between P2 and P3 the chains of P2
and P3.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The four SRAMs of a partition stand in two columns, two high, at the west and
east edges. The kit's 256x128 has all its pins on its own west edge (M4), and
we turn them to face the middle. The west column is therefore mirrored (MY)
and the east column stands as drawn (R0). Each bank's queue and
read-modify-write logic sit beside its SRAM, so the 128-bit words stay within
one quadrant.

::

    +---------+--------- pins: lanes, clock, scan -----------+---------+
    |  SRAM   |                     |                        |  SRAM   |
    |  (MY)   |  bank queue and     |   bank queue and       |  (R0)   |
    |  pins ->|  read-modify-write  |   read-modify-write    |<- pins  |
    +---------+---------------------+------------------------+---------+
    |  SRAM   |                     |                        |  SRAM   |
    |  (MY)   |  bank queue and     |   bank queue and       |  (R0)   |
    |  pins ->|  read-modify-write  |   read-modify-write    |<- pins  |
    +---------+---------------------+------------------------+---------+

All partition pins are on the north edge, facing the channel. The lane
inputs, the clock pin and the scan pins are at its middle. At ``W`` = 8 a
partition has 185 pins besides its supplies, on its 101.088 um edge.

The partition's die is that of the frozen extract of release 1.2, 101.088 x
183.600 um. The floorplan takes it from the extract and prints the width that
the synthesized area would give at 54% beside it, because from release 3.0
the history ring's muxes and gates make that width one placement step wider
than the frozen one, which would move the top's pins. At the frozen size the
area estimate, with the 200 um2 of hold buffers of section Sizes, comes to
54.4%. The routed partition of release 3.0 stands at 53.3%, against 53.2% in
release 2.1.

Routing layers
~~~~~~~~~~~~~~

A partition routes on M1 to M6. The top routes signals on M1 to M7, and only
M7 (vertical) passes over a partition, so all horizontal top wiring runs in the
channels or the upper arm. The AXI and scan wires run north in the channels
between the partitions. M8 and M9 carry the top's power mesh, and M7 straps tie
it down to the partitions' M6 supply pins.

Rectangular derivative
----------------------

The router's second chip places its eight units in two columns, each beside
its egress pipeline. The egress modifier's buffer memories stand elsewhere
there, so a unit's slot is a rectangle no larger than the L's own 94,011
um2, with the descriptors coming from the west and the control and test
buses running along the south. The rectangular derivative fills that slot.
Its RTL, constraints and synthesized netlist are those of the L's top, and
its partitions are the same routed ``acct_partition``, so one sign-off run of
the partition and one equivalence proof of the top's netlist serve both
tops. Everything from the floorplan on is its own: outline, pins, partition
places, power grid and bumps, placement, clock tree, scan stitching, spares,
routing and fill.

Both tops are the module ``ambleside_acct``, and the derivative's GDS top
cell has that name too. Its level and build folder are
``ambleside_acct_rect``, its flow settings ``flow/ambleside_acct_rect.json``
and its sign-off configuration ``signoff/ambleside_acct_rect.toml`` (run name
``ambleside_acct-rect``). Every target of the L holds for it, but its
outline must be one rectangle of at most 94,000 um2 (``die_area_um2`` in its
limits).

Outline
~~~~~~~

The partitions stand in two rows of two, facing a middle channel, and the
top's own logic fills a column on the west. The height is two partition rows
and the channel between them, 183.600 + 11.880 + 183.600 = 379.080 um (1,404
rows). The width is the column ``w`` beside two partitions and one channel,
``w`` + 101.088 + 11.664 + 101.088 = ``w`` + 213.840 um. The area bound
allows 94,000 / 379.080 = 247.969 um of width, so ``w`` is at most 34.129 um,
and on the 0.432 um origin grid (below) the column is 34.128 um. The outline
is 247.968 x 379.080 um, 93,999.7 um2. No margin is left, since one more grid
step would make it 94,163.5 um2. The sign-off command reports a level's die
area as its bounding box, which here is the outline itself.

The column, the middle channel and the two vertical channels give the top
12,937 + 2,540 + 4,283 = 19,760 um2 for its own cells and the five register
files (1,170 um2). The L gives the same logic 19,772 um2 in its upper arm,
the channel above the partitions and three vertical channels. The figure
gives the outline in um (``[RF]`` is a FIFO register file).

::

          x=0           34.128       135.216  146.880      247.968
  y=379.080 +-----------+------------------+--+------------------+
            |           |                  |  |                  |
            |           |     u_part2      |  |     u_part3      |
            |      [RF] |   MX, pins face  |  |   MX, pins face  |
            |      [RF] |       south      |  |       south      |
            |           |                  |  |                  |
  y=195.480 | inputs,   +------------------+--+------------------+
            | compactor,| channel: lane bus, relays, clock trunk |
  y=183.600 | control   +------------------+--+------------------+
            |      [RF] |                  |  |                  |
            |      [RF] |     u_part0      |  |     u_part1      |
            |      [RF] |   R0, pins face  |  |   R0, pins face  |
            |           |       north      |  |       north      |
            |           |                  |  |                  |
  y=0       +-----------+------------------+--+------------------+
             AXI, irq,                      scan_en and the
             scan_mode,                     partitions' chains
             top's chains

The lower row stands as drawn, with its pins on the north edge. The upper row
is mirrored about the x axis, so its pins face south into the same channel.

============ ===================== ==================== ===========
instance     origin (um)           orientation          pins face
============ ===================== ==================== ===========
``u_part0``  34.128, 0             R0 (DEF ``N``)       north
``u_part1``  146.880, 0            R0 (DEF ``N``)       north
``u_part2``  34.128, 195.480       MX (DEF ``FS``)      south
``u_part3``  146.880, 195.480      MX (DEF ``FS``)      south
============ ===================== ==================== ===========

Origin grid
~~~~~~~~~~~

Every partition origin has x on a 0.432 um grid, the least common multiple
of the placement site (0.054 um) and the M5 pitch (0.048 um), and y on the
0.270 um rows (0 and 724 rows). The partition's signal pins are all on M5,
which runs north and south. A mirror about the x axis keeps every x, so the
M5 pins of the upper row land on the top's M5 tracks just as those of the
lower row do. The column and the channels are then whole numbers of sites.

The horizontal layers are flipped by the mirror. At y = 195.480 um the M4
tracks of the upper row line up with the top's, but the M6 tracks are 0.040
um off, and no y on the row grid lines up both. The top needs neither. No
signal pin of the partition is on M4 or M6, and the top meets a partition
on M6 only with the supply vias from its M7 straps onto the partition's M6
supply pins, which stand where a strap crosses a pin and need no track.

Channels
~~~~~~~~

The vertical channel between the partitions of each row is 11.664 um wide
(x = 135.216 to 146.880 um, 27 grid steps), and the middle channel is 11.880
um high (y = 183.600 to 195.480 um, 44 rows), from the column to the east
edge. Both are within the specification's 12 um. The column is the top's own
region and not a channel between partitions, so the bound does not apply to
it.

The middle channel is about 214 um long, against 439 um in the L, and the
pins of all four partitions face it, 740 in all. It carries the lane bus,
the four relays (``u_relay0`` to ``u_relay3``) and the clock trunk east from
the column. Each partition has its own relay and its own lane and credit
nets, so no wire serves both rows. Where two partitions' pins face each
other, about 42.5 um of each edge, the channel holds 370 different pins and
two relays. The vertical channels are kept free at global placement and left
to repair, as in the L.

Pins
~~~~

The descriptor, clock and reset pins are on the west edge, centred on the
height of the middle channel (y = 189.54 um), where the input registers and
the compactor stand. At the pin rule (every third track, M4 and M6 in turn,
clear of the M6 straps) the 280 pins need about 27 um, and they are spread
over twice that. The AXI pins, ``irq``, ``scan_mode`` and the top's own chain
ends are on the south edge under the column, where the same rule on M5 and
M7 needs about 13 um of the 34 um edge. Their wires run north in the column
and stay out of the middle channel, whose west end is the busiest place in
the block. Only the partitions' chain ends and ``scan_en`` stand at the foot
of the vertical channel between the lower partitions (every second track),
and their wires run north in that channel. No pin is on the north or east
edge.

======= ============================ ============================================== =====
edge    span (um)                    pins                                           count
======= ============================ ============================================== =====
west    y = 162.486 to 216.594       ``clk``, ``ctl_clk``, ``rst_n``,               280
                                     ``ctl_rst_n``, ``desc_*``
south   x = 0 to 34.128, under the   ``s_axi_*`` (106), ``irq``, ``scan_mode``,     118
        column                       ``scan_in`` and ``scan_out`` 24 to 28
south   x = 135.216 to 146.880,      ``scan_en``, ``scan_in`` and ``scan_out`` 0    49
        between ``u_part0`` and      to 23
        ``u_part1``
======= ============================ ============================================== =====

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is the L's: M1 and M2 rails, M5 and M6 straps, M7 straps tied to
the partitions' M6 supply pins, and the M8 and M9 mesh of 2.0 um straps every
8.64 um and 6.0 um. The supply pins of the upper row are mirrored with it,
and the M7 straps reach them in the same way. The top's M5 straps stop 0.54
um (two rows) short of each partition's north and south edges, by a halo in
the grid of the partitions (``partition_halo_um``). With the upper row
mirrored, its M5 signal pins lie on its south edge, and straps that ended
0.096 um below that edge left the router no room for end-of-line and metal
spacing between its wires to those pins and the ``VDD`` strap ends (run
record Release 3.1).

The bumps follow the L's rule. Each rail's bumps stand on a 50 um grid from
the block's origin, ``VDD`` at x and y = 25 + 50k um and ``VSS`` at x and y =
50k um, and a bump counts when its 16 um pad lies inside the outline. Over
the rectangle that gives 35 ``VDD`` bumps (x = 25 to 225 um, y = 25 to 325 um)
and 28 ``VSS`` bumps (x = 50 to 200 um, y = 50 to 350 um). The ``VDD`` row at
375 um and the ``VSS`` column at 250 um fall out, because their pads would
cross the north and east edges. ``scripts/bump_sources.py`` writes the
derivative's sources from its final DEF to a file of its own,
``signoff/ambleside_acct_rect.bumps.toml``, so the L's file and its check
stay as they are. The IR limit is shared as in the L, 2.5% for the top and
0.5% in the partition.

The column holds one ``VDD`` bump column (x = 25 um, pads from 17 to 33 um)
and no ``VSS`` one. The nearest ``VSS`` pads (x = 42 to 58 um) stand over the
west partitions, so the column's ``VSS`` current must run east on M8 to reach
them. This decides where the register files stand.

Register files and the top's logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptor input registers stand at the west edge beside their pins. The
five FIFO register files stand in the column's east strip, under the ``VDD``
bump column, with their pins facing west to those registers. Each is
centred on a row of ``VSS`` bumps, so its ``VSS`` current takes that row's M8
straps straight east to a bump about 21 um away. At the column's west edge
the same current would run 30 to 41 um, and in the L the worst file already
read 2.49% on ``VDD`` from 25 um sideways of its bump. The row at y = 200 um
is left to the mouth of the middle channel, where the lane bus and the clock
trunk leave the column.

================== =================== ==================
instance           origin (um)         ``VSS`` row (um)
================== =================== ==================
``g_macro[0]``     24.768, 36.000      50
``g_macro[1]``     24.768, 86.016      100
``g_macro[2]``     24.768, 135.984     150
``g_macro[3]``     24.768, 236.016     250
``g_macro[4]``     24.768, 285.984     300
================== =================== ==================

The files (``u_desc_fifo/u_ram/g_macro[k].u_ram``, 8.36 x 28.0 um) stand as
drawn (R0), 1.0 um from the column's east edge. Their y origins are
multiples of the M4 pitch (0.048 um), so a centre lies within 0.02 um of its
row. A strip of 3.78 um in front of each file's pins (x = 19.988 to 23.768
um) is kept free at global placement for the hold buffers at its inputs, and
repair and legalization may use it later.

No region holds the top's units, and they stand where their connections draw
them. The compactor fills the column west of the register files around the
height of the middle channel, beside the input registers. The distributor
lies along the west half of the middle channel, and each relay in the
channel beside its partition's pins. The control port lies in the column between the
core-domain registers near the channel and its pins on the south edge. The
top routes on M1 to M7, and only M7 (vertical) passes over a partition, so
the top's horizontal wires run in the column and the middle channel.

Clock tree of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees are built as in the L (section Clock tree), with the same gates,
feeds and matching and the same skew bound for the tree builder, 45 ps. The
``clk`` trunk runs from the root at the west pins east along the middle
channel, which every partition's clock pin faces. Each partition's clock pin
is a sink driven early by that partition's own insertion delay, so that its
registers line up with the top's. The farthest partition's pins are about
170 um of wire from the distributor (estimate), against about 390 um across
the bend of the L, so the tree is shorter than the L's. The Integration
notes (section Rectangular top) give its insertion delays.

Clock tree
----------

At each level all registers and SRAMs of the core domain hang on one
balanced tree. The SRAMs' clock gates join the register tree, and there is
no separate macro tree. At the top, each partition's clock pin is driven
early by that partition's insertion delay, so that its registers line up
with the top's. ``ctl_clk`` gets a short tree matched in insertion to the
top's ``clk`` tree, which keeps the 2:1 paths close to the relation at the
pins.

Clock gates sit on the pipeline stage registers, the queue entries, the
compactor stages and the FIFO ports, always through the clock gate wrapper
``acct_clock_gate``, with their test enable tied to ``scan_en``.

Each bank's SRAM is clocked through a gate of its own (``u_ram/u_gate``, in
``acct_counter_ram``). Its enable is the bank's registered chip enable
``ram_ce``, which is set for every issue, every write-back and every write of
the init sweep, and is valid in exactly the cycle that the SRAM samples. The
gate's latch holds it through the high phase of the clock. The enable is
that register and no new decision path, since a late or glitching enable
would lose or add an access. A slot without an access gets no edge and
leaves the SRAM's output and contents as they were.

Release 3.0 adds the gates below, on register groups that held their value
through most cycles of the traffic window in release 2.1. A gate's enable is
its group's load condition, and where the group has a reset, the enable also
opens the gate during reset, so that the synchronous reset still reaches the
flops. Each has ``scan_en`` as its test enable.

=========================================== ====================================== ==========================================
group                                       gate                                   enable
=========================================== ====================================== ==========================================
response beat data, each partition          ``u_response/u_beat_gate``             reset, a result captured, or beats left
init sweep registers, each bank scheduler   ``u_sched/u_sweep_gate``               reset, or the sweep running
command register, each bank scheduler       ``u_sched/u_command_gate``             a command loaded
forwarding history, each slot of each bank  ``u_rmw/g_slot[k].u_history_gate``     a move into that slot
result beats of the core                    ``u_core_ctl/u_result_gate``           reset, or a beat taken
corrected and uncorrectable counts          ``u_core_ctl/u_corr_count_gate``,      reset, an event or a clear
                                            ``u_core_ctl/u_uncorr_count_gate``
failing-address input                       ``u_core_ctl/u_fail_in_gate``          reset, or any uncorrectable event
response-beat input                         ``u_core_ctl/u_response_in_gate``      reset, or any response valid
result copy of the control port             ``u_ctl_port/u_result_gate``           control reset, a command started or a
(``ctl_clk``)                                                                      result loaded
=========================================== ====================================== ==========================================

A few clock pins are moved to chosen branches once the tree stands, where
the builder's balance costs hold buffers or cycle time:

- Each SRAM gate stands where the macro's clock buffer stood in release 2.1.
  Its clock pin is taken off the net while the tree is built, because the
  builder would hang the gates on a tree of their own, far from their
  registers. It is then fed from the branch three levels above the register
  leaf nearest the SRAM's clock pin and sized to ``ICGx4`` (LVT). The gate is
  slower than the buffer, which was fed two levels up, and the third level
  keeps the SRAM's edge ahead of the registers that drive its inputs. In
  release 3.0 the routed partition holds 2,191 hold buffers, 1,454 of them at
  the SRAM inputs, against 3,476 and 2,637 in release 2.1. The depth of the
  tree above the leaf differs from one layout to the next, and in release
  3.2 the lead at FF is 19 to 33 ps against 31 to 47 ps in release 3.0, so
  the partition holds 3,489 hold buffers, 2,278 of them at the SRAM inputs
  (run record Release 3.2). The gate stands on the first M5 strap at least a
  micron inward of the pin, because it carries the SRAM's clock current in
  every busy cycle, and a cell at the end of a row beside the SRAM drew the
  partition's deepest IR drop.
- In each bank the merge gate (forwarding mux and add) is fed from the net of
  the first history slot's gate (``g_slot[0].u_history_gate``), as it was
  fed from the one history gate of release 2.1, so that the loop's merge
  register and the first slot are clocked from one branch. The other two
  slot gates stay where the tree builder put them.
- At the top the descriptor input registers' gate is fed one buffer higher
  than the tree placed it. This clocks the input registers about 20 ps ahead
  of the mean, within the sign-off's 5% of the period for port registers,
  and saves hold buffers on the 274 inputs, whose minimum external delay is
  zero at the mean arrival.
- The ten FIFO port gates share one buffer, fed from the branch above the
  input registers' gate, as many levels up as it takes for the register
  files to be clocked at least 40 ps ahead of the input registers at FF. A
  register-file input needs about 108 ps of hold after its clock (the 58 ps
  of uncertainty at the macro and its 50 ps of hold), and the lead saves
  about three buffers on each of the 350 inputs. The write paths keep more
  than 100 ps of setup room at SS.

``ctl_clk``'s tree is delayed at its root by a chain of ``BUFx2`` cells until
its mean arrival at SS matches that of ``clk``. Such a chain slows by a
factor of about 1.9 from FF to SS, the long ``clk`` tree by about 1.67, so at
FF the control registers are clocked 10 to 20 ps early. A shift of the match
either way only moves hold buffers from one direction of the crossing to the
other (run record Clock plan of the top).

Scan
----

The design uses full scan with ``SDFH`` flops. These have no asynchronous
reset, which is why all registers reset synchronously. Each clock domain has
separate chains, at most 1,500 flops long, which is 15 us a load at 100 MHz.

================================ ============ ==========================
level                            domain       chains
================================ ============ ==========================
``acct_partition``               ``clk``      ``PART_SCAN_CHAINS`` = 6
``ambleside_acct``               ``clk``      ``TOP_SCAN_CHAINS`` = 4
``ambleside_acct``               ``ctl_clk``  ``CTL_SCAN_CHAINS`` = 1
whole block                                   4 x 6 + 4 + 1 = 29
================================ ============ ==========================

The block therefore has 29 chains at its ports (``scan_in[28:0]`` and
``scan_out[28:0]``). Chains 0 to 23 pass straight through the partitions,
six for each of ``u_part0`` to ``u_part3`` in turn, chains 24 to 27 are the
top's own on ``clk`` and chain 28 is the top's ``ctl_clk`` chain. The scan
shift simulation runs two netlists. It shifts the six chains of the routed
partition alone, and then all 29 chains of the routed top with its four
partitions, which is why its record counts 35 chains.

The chains are stitched by location after the first global placement. At
the top they are stitched again once the clock tree stands: each chain keeps
its flops, ports and length, and its flops are reordered leaf by leaf, so
that few links run between two clock leaves, where a link needs hold
buffers. The partition's chains keep the first order, because the buffers
that the second would save take its utilization below the band of its
frozen outline.

The reset synchronizers stay off the chains, and ``scan_mode`` bypasses them
so that the tester drives the domain resets from the pins. The flow times
shift with ``scan_en`` and ``scan_mode`` left free, so that repair sees the
capture and the shift paths together, and only the sign-off constraints hold
them by case analysis. With ``scan_en`` held at one, the timers of the
sign-off and of the flat check still pass the clock through the kit's gate,
so every flop behind a gate is timed in ``shift`` too (run record Shift
timing behind the clock gates).

Every clock gate takes ``scan_en`` as its test enable, the SRAM gates and the
gates added in release 3.0 included. In shift each SRAM is therefore clocked
in every cycle, with the chip enable, write enable, address and data that
the chains have shifted into its request registers, as in release 2.1, whose
SRAM clocks were not gated. A shift can write any word, so the counters are
not kept through a scan test, and the core reset that follows it clears them
with its init sweep.

Spare cells
-----------

Later changes of the product are planned as metal-only changes, which need
unused cells in the base layers. Each level therefore holds islands of spare
cells of one fixed mix from the approved list, all at x1 drive or more:
non-scan flops, two-input NAND and NOR, AOI21 and OAI21, XOR2, inverters and
buffers. The islands are spread so that no standard cell of the level stands
more than 50 um from one, and together they hold about 1% of the level's
placed cells. A partition's spares take about 35 um2, about 0.2% of its
utilization (estimate).

The islands are placed after global placement and scan stitching. The inputs
and flop clocks of every spare are tied through tie cells, and its outputs are
left open. Spares are fixed where they are placed, and repair and the clock
tree leave them alone. The flow stops if one has moved, changed or gained a
connection since. Every spare's instance name starts with ``spare_``, and the
checks of our own that walk register clock pins or scan flops leave the spares
out by that prefix, because a tied flop has no clock and belongs to no chain.
The spare flops are not scan flops, so the chains are the same with or
without them.

A spare serves no function until a change uses it. Spares are therefore
counted apart, every size figure is given without them, and they never count
toward a size target. The partition's utilization is given both with and
without them. A used spare keeps its name, so the spare inventory, the
floorplan check and the count of added cells tell used spares from unused
ones by their connections: a spare is in use when an output reaches a load
or an input is off its island's tie net. A used spare counts as logic, must
have no input left on a tie net and must drive a load. The checks that walk
register clock pins or scan flops still leave spares out by name, which
holds while a change uses no spare flop. The Integration notes (section Spare cells and metal-only
changes) list the islands and say how a change uses them.

Power and IR drop
-----------------

The 256x128 SRAM's Liberty charges 1.345 pJ on every clock edge, whether or
not the chip enable is set, plus 0.13 mW of leakage. Clocked in every cycle at
1.2 GHz it draws 2 x 1.345 pJ x 1.2 GHz + 0.13 mW = 3.36 mW. Release 2.1
clocked all 16 SRAMs in every cycle, so the block's power hardly fell with
its load. From release 3.0 an SRAM is clocked only at the edges where it
takes an access (section Clock tree), and its power follows the busy slots
of its bank.

For IR analysis each 256x128 SRAM is taken at 3 mW and each 64x64 register
file at 1 mW, active every cycle. Each 64x64 FIFO macro is charged 1 mW on
top of its Liberty, because its gated and bypassed ports draw little. The
256x128 reaches 3 mW on its Liberty alone only when it is clocked in nearly
every cycle. The sign-off's own power run, which the IR check takes, is
therefore the traffic window of the throughput workload at both levels
(``FIGURE workload_start_ns`` to ``workload_end_ns`` of ``+test=workload``),
in which every bank is busy in almost every slot. A check of our own
(``scripts/check_macro_power.py``, Test plan, section Macro power check)
reads each macro's power in the sign-off's instance list, adds what the
configuration charges by ``power.macro_mw``, and fails for an SRAM below
3 mW or a register file below 1 mW. Any shortfall of the SRAMs in that window
is charged by ``power.macro_mw`` in the level's configuration, with the
reason. Against release 1.2 the higher frequency alone raised the
partition's drop on ``VDD`` from 0.38% to about 0.41% (estimate), inside its
0.5%.

The static IR limit is 3% on VDD and on VSS, shared between the levels
because their drops add. The top gets 2.5% (from the bump sources to the
partition supply pins) and each partition 0.5% (from its M6 supply pins to
its cells), because the drop over a partition's short grid is small.

A partition's grid is M1 and M2 rails with M5 and M6 straps, and M5 crosses
the SRAMs' M4 supply pins. At the top, M8 and M9 form the mesh, with its pitch
set from a power map, and M7 straps tie it to the partitions' M6 supply pins.
Supplies come from the chip's bump array. Each rail's bumps are 50 um apart and
staggered against the other rail's, and each bump is given as source points on
the straps under its 16 um pad.

From release 3.0 the M9 straps stand at a 6.0 um pitch (2.0 um wide, 1.0 um
apart, the kit's widest strap and its wide-metal spacing), and the M8 straps
stay at 8.64 um. In the traffic window the arm of the L draws about 20 mW,
the five register files about 2.9 mW each with their charge, and its
nearest ``VDD`` bumps stand on the row at y = 225 um, up to 40 um below the
files. M9 carries that current north into the arm. A closer M8 pitch also
helped the drop but moved the top's placement and tree, so it was left out
(run record Power recovery trials).

In the top's IR run each partition instance is charged the power of its
sign-off workload, SRAMs included, drawn at its M6 supply pins. The sign-off
command charges a hardened block the power of its own run by default, and the
top's run must fail if that load is absent. Without it the mesh would be judged
on the FIFO macros and the top's 16,000 instances alone.

Power at three loads
~~~~~~~~~~~~~~~~~~~~

The chip's power plan budgets the unit at three loads. Each target is the
block's power against that of release 2.1 at the same load.

======== ====================================================== ======================= ======================
load     workload                                               run                     block power against
                                                                                        release 2.1
======== ====================================================== ======================= ======================
idle     clocks running, both resets released and the init      power bench,            at most 25%
         sweep done, no descriptor and no control access, for   ``+test=idle``
         a window of at least 2 us
quarter  one descriptor of ``W`` set bits every fourth cycle,   power bench,            at most 50%
         the bits spread evenly over the 16 banks, no control   ``+test=quarter``
         access
full     the throughput workload, in its traffic window         testbench,              at most 95%, and never
                                                                ``+test=workload``      above 100%
======== ====================================================== ======================= ======================

Every figure is the sign-off command's power check at TT and 833 ps on the
final netlist with extracted parasitics, with the same power settings at
both levels and the register files' 1 mW charge included. Release 2.1's
layouts are measured with the same benches, windows and settings. The SRAM
and register-file views are typical only, so the power figures are
estimates.

Each level has a configuration for each load
(``signoff/power/LEVEL_LOAD.toml``), run with ``--only power``. The idle
and quarter loads come from the power bench (``tb/acct_power_tb.sv``, with
the design files ``designs/ambleside_acct_power.json`` and
``designs/acct_partition_power.json``), which drives the top through its
ports (Test plan, section Power bench). The partition is measured through
the level above, on ``u_part0``, as in its sign-off bench. The sign-off
command would charge each hardened partition the power of its own run, which
is the full load, so the top's run for a load charges each partition the
partition's figure at that load by ``power.macro_mw``, with the reason. The
block's figure at a load is that run of the top. The idle and quarter
figures are also given without the register files' charge, which belongs to
the IR rule and not to the Liberty.
The run records Power baseline of release 2.1 and Release 3.0 give the
figures.
