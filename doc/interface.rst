Interface
=========

ambleside-acct counts packets and bytes for 4,096 BIER forwarding-router ids
(BFR-ids). Software sees it through a descriptor input, an AXI4-Lite control
port and one interrupt. This document gives everything that is visible at those
ports and in the registers, and at the ports of the hardened partition
``acct_partition``. The timing budgets are in the specification.

Counter index and BFR-id
------------------------

A descriptor carries a set identifier ``si`` (0 to 15) and a 256-bit BitString.
Bit ``i`` of the BitString stands for BFR-id ``256*si + i + 1``. The counter
that it updates has the counter index ``n = 256*si + i`` (0 to 4095), and all
registers use the counter index. Each counter holds a 64-bit byte count and a
48-bit packet count. Both wrap to zero on overflow.

The counter with index ``n`` lives in partition ``n[1:0]``, bank ``n[3:2]`` of
that partition, at SRAM address ``{n[11:8], n[7:4]}`` (that is ``{si, i[7:4]}``).

Counter word
------------

============= ========================================
bits          field
============= ========================================
``63:0``      byte count
``111:64``    packet count
``119:112``   reserved, written as zero
``127:120``   check bits ``c[7:0]``
============= ========================================

The check bits form a (128,120) Hsiao code over bits ``119:0``. Data bit ``j``
has an 8-bit column ``h[j]``: the 56 values of weight 3 in increasing order
for ``j`` = 0 to 55, then the 56 values of weight 5 in increasing order, then
the 8 values of weight 7 in increasing order. Check bit ``c[k]`` is the XOR of
every data bit ``j`` whose column has bit ``k`` set, and check bit ``k`` has the
column ``1 << k``. An all-zero word is a valid codeword. On a read the syndrome
is the recomputed check bits XOR the stored ones. A zero syndrome is clean, a
syndrome of odd weight names the one bit to invert (every odd-weight value is
some column), and a nonzero syndrome of even weight is uncorrectable.


Top ports
---------

=================== ===== ======= ========= =============================================
port                dir   width   clock     function
=================== ===== ======= ========= =============================================
``clk``             in    1                 core clock, 833 ps
``ctl_clk``         in    1                 control clock, 1,666 ps, ``clk`` divided by 2
``rst_n``           in    1       async     core reset, active low
``ctl_rst_n``       in    1       async     control reset, active low
``desc_valid``      in    1       clk       descriptor valid
``desc_ready``      out   1       clk       descriptor ready, a register output
``desc_bitstring``  in    256     clk       BitString, bit ``i`` is BFR-id ``256*si+i+1``
``desc_si``         in    4       clk       set identifier
``desc_len``        in    14      clk       packet length in bytes
``s_axi_awvalid``   in    1       ctl_clk   write address valid
``s_axi_awready``   out   1       ctl_clk   write address ready
``s_axi_awaddr``    in    12      ctl_clk   write byte address
``s_axi_wvalid``    in    1       ctl_clk   write data valid
``s_axi_wready``    out   1       ctl_clk   write data ready
``s_axi_wdata``     in    32      ctl_clk   write data
``s_axi_wstrb``     in    4       ctl_clk   write byte strobes
``s_axi_bvalid``    out   1       ctl_clk   write response valid
``s_axi_bready``    in    1       ctl_clk   write response ready
``s_axi_bresp``     out   2       ctl_clk   write response, OKAY (0) or SLVERR (2)
``s_axi_arvalid``   in    1       ctl_clk   read address valid
``s_axi_arready``   out   1       ctl_clk   read address ready
``s_axi_araddr``    in    12      ctl_clk   read byte address
``s_axi_rvalid``    out   1       ctl_clk   read data valid
``s_axi_rready``    in    1       ctl_clk   read data ready
``s_axi_rdata``     out   32      ctl_clk   read data
``s_axi_rresp``     out   2       ctl_clk   read response, OKAY (0) or SLVERR (2)
``irq``             out   1       ctl_clk   interrupt, active high level
``scan_en``         in    1                 scan shift enable
``scan_mode``       in    1                 scan test mode, bypasses the reset synchronizers
``scan_in``         in    SC                scan chain inputs
``scan_out``        out   SC                scan chain outputs, held low until chains are stitched
=================== ===== ======= ========= =============================================

``SC`` is the number of scan chains, ``4*PART_SCAN_CHAINS + TOP_SCAN_CHAINS +
CTL_SCAN_CHAINS`` from the package ``acct_pkg``. The AXI4-Lite port has no
``awprot`` or ``arprot`` because the unit gives every access the same rights.

Pin edges
~~~~~~~~~

The block comes as two tops: the L of the router's first chip and, from
release 3.1, the rectangle of its second. Both are the module
``ambleside_acct`` with the ports above, and everything else in this document
holds for both. Only the places of their pins differ. Coordinates are in um
from the block's southwest corner. Chains 0 to 23 are the partitions', six
for each of ``u_part0`` to ``u_part3`` in turn, and chains 24 to 28 the
top's own.

========= ======= ================================= ================================================ =====
top       edge    span (um)                         pins                                             count
========= ======= ================================= ================================================ =====
L         west    y = 183.7 to 258.5                ``clk``, ``ctl_clk``, ``rst_n``, ``ctl_rst_n``,  280
                                                    ``desc_*``
L         south   x = 101.2 to 112.6, channel of    ``s_axi_*``, ``irq``, ``scan_mode``, chains 0    130
                  ``u_part0`` and ``u_part1``       to 5 and 24 to 28
L         south   x = 214.2 to 225.0, channel of    ``scan_en``, chains 6 to 11                      13
                  ``u_part1`` and ``u_part2``
L         south   x = 327.0 to 337.8, channel of    chains 12 to 23                                  24
                  ``u_part2`` and ``u_part3``
rectangle west    y = 162.486 to 216.594            ``clk``, ``ctl_clk``, ``rst_n``, ``ctl_rst_n``,  280
                                                    ``desc_*``
rectangle south   x = 0 to 34.128, under the top's  ``s_axi_*``, ``irq``, ``scan_mode``, chains 24   118
                  column                            to 28
rectangle south   x = 135.216 to 146.880, channel   ``scan_en``, chains 0 to 23                      49
                  of ``u_part0`` and ``u_part1``
========= ======= ================================= ================================================ =====

A chain's pins are its ``scan_in`` and ``scan_out`` bits. Neither top has a
pin on its north or east edge, and the L has none on its notch edges or on
the south edge under a partition. West pins are on M4 and M6, south pins on
M5 and M7.

Descriptor link
---------------

A descriptor is taken on a rising edge of ``clk`` where ``desc_valid`` and
``desc_ready`` are both high. ``desc_valid`` may rise without waiting for
``desc_ready``, and the payload must then stay stable until it is taken.
``desc_ready`` is low while the core is in reset and during the init sweep
after it, and otherwise high while the descriptor FIFO has room for every
descriptor that the input pipeline may still hold.

For each set bit ``i`` of an accepted descriptor whose set is enabled, the
counter ``256*si + i`` gets one packet and ``desc_len`` bytes. A descriptor of a
disabled set, or with no bit set, is consumed and changes nothing. The set
enable mask is applied as a descriptor enters the compactor, so a change of
``SET_ENABLE`` also applies to descriptors still waiting in the FIFO. A
descriptor accepted after the B response of a ``SET_ENABLE`` write follows
the new mask. One accepted earlier follows the new mask if it had not entered
the compactor when the write reached the core.

Throughput at compactor width ``W`` (``COMPACT_WIDTH``):

- a descriptor with at most ``W`` set bits takes one cycle of the compactor,
  and one with ``n > W`` set bits takes ``ceil(n/W)`` cycles;
- back-to-back descriptors of ``W`` set bits, in which every two consecutive
  descriptors touch ``2W`` different banks, run at one descriptor and ``W``
  updates a cycle;
- back-to-back fully set BitStrings take ``ceil(256/W)`` cycles each (32 at
  ``W = 8``);
- random spreads of ``W`` set bits run slower, about 7 updates a cycle at
  ``W = 8``, because the demand then meets the banks' whole capacity.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. Bits not listed
read as zero and ignore writes, and a write to a read-only register is
answered OKAY and changes nothing. ``s_axi_wstrb`` selects the bytes written.
A write with a strobe of zero to a register in the table is answered OKAY and
changes nothing, and it does not start a command or an injection, even while
a command is busy. An address not in the table, an unaligned one included,
is answered SLVERR, and a read of it returns zero. A write is performed once
both its address and its data have arrived. The domain column says which
reset clears the register and where it lives.

=========== ====================== ====== ======== ==========================================
address     name                   access domain   reset value and function
=========== ====================== ====== ======== ==========================================
``0x000``   ``ID``                 R      ctl      ``0x4143_0101``, unit identifier and version,
                                                   ``[7:0]`` metal revision
``0x004``   ``CONFIG``             R      ctl      ``[3:0]`` compactor width ``W``
``0x008``   ``STATUS``             R      ctl      ``[0]`` core in reset, ``[1]`` init sweep done,
                                                   ``[2]`` injection armed
``0x010``   ``SET_ENABLE``         RW     core     ``0xFFFF``, bit ``s`` enables set ``s``
``0x020``   ``IRQ_ENABLE``         RW     ctl      ``0``, ``[0]`` enables ``irq`` for uncorrectable errors,
                                                   ``[1]`` for the corrected-error limit
``0x024``   ``IRQ_STATUS``         RW1C   ctl      ``0``, ``[0]`` an uncorrectable error was seen,
                                                   ``[1]`` the corrected-error count reached the limit
``0x028``   ``ECC_CORR_LIMIT``     RW     ctl      ``0``, corrected-error limit, ``0`` disables it
``0x030``   ``ECC_CORR_COUNT``     R, WC  core     ``0``, corrected words, saturates at ``0xFFFF_FFFF``
``0x034``   ``ECC_UNCORR_COUNT``   R, WC  core     ``0``, uncorrectable detections, saturates
``0x038``   ``ECC_LAST_FAIL``      R      core     ``0``, ``[12:0]`` BFR-id of the first failure
                                                   since the last count clear, ``[31]`` valid
``0x040``   ``INJ_TARGET``         RW     ctl      ``0``, ``[11:0]`` counter index to inject into
``0x044``   ``INJ_BITS``           RW     ctl      ``0``, ``[6:0]`` first bit, ``[14:8]`` second bit,
                                                   ``[16]`` flip both bits
``0x048``   ``INJ_CTRL``           W      core     a write with ``[0]`` set arms the injection,
                                                   reads as zero
``0x050``   ``CMD``                RW     ctl      ``0``, ``[11:0]`` counter index, ``[16]`` clear;
                                                   a write starts the command
``0x054``   ``CMD_STATUS``         R      ctl      ``0``, ``[0]`` busy, ``[1]`` done, ``[2]`` error,
                                                   ``[3]`` corrected, ``[4]`` uncorrectable
``0x060``   ``RESULT_BYTES_LO``    R      ctl      ``0``, byte count ``[31:0]``
``0x064``   ``RESULT_BYTES_HI``    R      ctl      ``0``, byte count ``[63:32]``
``0x068``   ``RESULT_PACKETS_LO``  R      ctl      ``0``, packet count ``[31:0]``
``0x06C``   ``RESULT_PACKETS_HI``  R      ctl      ``0``, ``[15:0]`` packet count ``[47:32]``
=========== ====================== ====== ======== ==========================================

WC means that any write with a nonzero strobe clears the whole register. RW1C
means that writing a one clears that bit.

Release 1.2 added ``ECC_CORR_LIMIT`` and bit 1 of ``IRQ_ENABLE`` and
``IRQ_STATUS``. In release 1.1 and before, ``0x028`` is answered SLVERR, bit 1
of both registers reads zero, and write data bits 31 to 17 are ignored. From
release 1.2 all 32 write data bits are captured. Release 2.0 keeps the map of
release 1.2.

Release 2.1 changes two registers in metal only. ``ID[7:0]`` is the metal
revision: ``0x4143_0100`` up to release 2.0.1 and ``0x4143_0101`` from release
2.1. ``ECC_LAST_FAIL`` holds the first uncorrectable detection since
``ECC_UNCORR_COUNT`` was last cleared, where release 2.0.1 and earlier hold
the last one (section First failure). Software tells the two apart by
``ID[7:0]``. Release 3.0 keeps the map and the ``ID`` value of release 2.1.

Counter commands
~~~~~~~~~~~~~~~~

A write to ``CMD`` with any strobe bit set starts a read (``[16]`` = 0) or a
read-and-clear (``[16]`` = 1) of the counter ``CMD[11:0]``. Bytes whose strobe
is clear keep their old value. Starting a command clears done, error,
corrected and uncorrectable, and the four ``RESULT`` registers read zero from
then on. ``CMD_STATUS`` then reads busy until the result has been copied into
the four ``RESULT`` registers, and then done. Corrected
(``[3]``) is set when the command itself read the word from the SRAM and
corrected a single-bit error in it, and uncorrectable (``[4]``) when the word
held an uncorrectable error, read by the command or inherited from an
operation in flight. For an
uncorrectable word the result registers hold the raw stored fields, a read
writes the word back unchanged, and a read-and-clear writes a clean zero.

Error (``[2]``) is set together with done, and the result registers read
zero, when the command could not run: the core was in reset or in its init
sweep when the command was written, or the core reset was asserted while the
command was in flight. A write to ``CMD`` while
busy is answered SLVERR and is dropped. Only one command is in flight at a time.

A read-and-clear returns the count after every update that was issued from the
bank queue before the command reached the bank scheduler, and writes zero with valid
check bits. Updates still in the FIFO, the compactor, the channel or the bank
queue at that moment are counted after the clear, so the order of a command
against descriptor acceptance is free, but no update is lost or counted twice.
The sum of the returned count and the count read later is always the total,
unless a control reset drops the result (section Resets).

ECC errors and injection
~~~~~~~~~~~~~~~~~~~~~~~~

Every counter word carries a (128,120) Hsiao SEC-DED code. A single-bit error is
corrected on the next read from the SRAM and written back clean, and
``ECC_CORR_COUNT`` counts it once. A word with an uncorrectable error is not
updated: it is written back as read, ``ECC_UNCORR_COUNT`` counts it,
``ECC_LAST_FAIL`` may take its BFR-id (section First failure), and
``IRQ_STATUS[0]`` is set. Every
operation that reads a bad word from the SRAM counts one detection, so a bad
counter that keeps being updated is counted again at each such read until it
is cleared. A detection during a control reset is counted, but cannot set
``IRQ_STATUS[0]``. While an
operation on the same counter is still in flight, younger updates take the
in-flight state instead of the SRAM word, ignore their own syndrome, and are
neither counted nor logged again. An update that follows a read-and-clear of a
bad word takes the clean zero, so the counter works again from that clear on.

When several banks detect uncorrectable words in the same cycle, the count
grows by their number, and where ``ECC_LAST_FAIL`` takes a detection of that
cycle it takes the lowest BFR-id among them.

First failure
~~~~~~~~~~~~~

From release 2.1, ``ECC_LAST_FAIL`` names the first uncorrectable detection
since the count was last cleared. The count and the register take a
detection in the same core cycle. The register takes it only while
``[31]`` is clear, or in the core cycle of a clear, and then sets ``[31]``.
Later detections are counted but leave the register as it is. The
detections of one descriptor can fall in different core cycles, so
``ECC_LAST_FAIL`` may name any of its failing counters.

A write that clears ``ECC_UNCORR_COUNT`` clears ``[31]`` in the core cycle in
which it clears the count. The count restarts from the detections of that
same cycle, so those are the ones that the register takes: if that cycle has
detections, ``[31]`` stays set and ``[12:0]`` names the lowest of them, even
when the register was valid before. A detection one core cycle earlier was
counted before the clear and is dropped with the old count. So after a clear,
``[31]`` is set exactly when the count is nonzero, and ``[12:0]`` names the
first detection that the count holds. While ``[31]`` is clear, ``[12:0]``
keeps the BFR-id that it last held. A core reset clears the whole register,
and a control reset leaves it as it is. When the count saturates at
``0xFFFF_FFFF`` the register still holds the first failure.

For example, words with BFR-ids 40 and 7 fail in that order after a clear.
The register reads ``0x8000_0028`` and the count 2. Software then clears the
count. If BFR-id 9 fails in the core cycle of the clear, the count reads 1
and the register ``0x8000_0009``. If it fails one core cycle earlier, the
count reads 0 and the register ``0x0000_0028``, and the next failure is taken.

Release 2.0.1 and earlier take every detection, so ``ECC_LAST_FAIL`` names
the last one, and a clear of the count leaves the register as it is.

A write to ``INJ_CTRL`` with ``[0]`` set arms one injection for the counter in
``INJ_TARGET``. The next word written to that counter has bit ``INJ_BITS[6:0]``
inverted, and bit ``INJ_BITS[14:8]`` too when ``INJ_BITS[16]`` is set. The
injection then disarms. Arming again before the write replaces the armed
one, also when the new target lies in another partition. When both bits are
the same and ``[16]`` is set, the two flips cancel. The arm takes
``INJ_TARGET`` and ``INJ_BITS`` as they stand, and later writes to them apply
to the next arm. A plain read command writes its word back, so it also takes
an armed injection.
The flip is seen only if the counter then stays idle until its next read from
the SRAM, because an update issued within 6 cycles after the written one takes
the forwarded count and writes a clean word over it.

Interrupt
~~~~~~~~~

``irq`` is a register output on ``ctl_clk``. It is high while a bit of
``IRQ_STATUS`` and the same bit of ``IRQ_ENABLE`` are both set, one cycle after
they are. A status bit is set whether or not it is enabled. When a status bit
is set in the same ``ctl_clk`` cycle as a write that clears it, the bit stays
set. While the control domain is in reset no status bit is set.

``IRQ_STATUS[0]`` is set by an uncorrectable error.

``IRQ_STATUS[1]`` reports that the corrected-error count reached the limit in
``ECC_CORR_LIMIT``, so that software can plan a scrub before a second bit
fails in the same word. At every ``ctl_clk`` edge the control domain
registers ``at_limit``, which is true when ``ECC_CORR_LIMIT`` is nonzero and
``ECC_CORR_COUNT`` is at or above it. The count can rise by up to 16 in one
core cycle, so the test is never for equality. A flag ``armed`` decides when
a crossing may set the bit. The bit is set at the edge after one where
``at_limit`` and ``armed`` are both true, and that edge clears ``armed``.
``armed`` is set again at every edge where one of these holds:

- ``at_limit`` is false;
- a write to ``ECC_CORR_LIMIT`` with a nonzero strobe is performed;
- a write that clears ``ECC_CORR_COUNT`` reached the core in the ``ctl_clk``
  cycle before the edge.

A write to the limit also reads ``at_limit`` false for one cycle, so the new
limit is first compared at the next edge and the old limit's result is never
taken against it. A clear keeps the corrected words of its own core cycle
(see the table below), so after a clear the count can still be at the limit
and ``at_limit`` may never fall. The third rule re-arms the crossing in that
case, and the bit is set again. A control reset clears the limit, the status
and enable bits and ``at_limit``, and sets ``armed``. A core reset clears the
count, which re-arms the crossing. A limit of ``0xFFFF_FFFF`` is reached
when the count saturates, and stays reached.

For example, with a limit of 16 and the bit enabled, suppose the count moves
from 14 to 17 in one core cycle. ``at_limit`` is true at the next
``ctl_clk`` edge, ``IRQ_STATUS[1]`` at the one after, and ``irq`` one edge
later. Software reads the counters, scrubs, and clears ``IRQ_STATUS[1]``.
While the count stays at 17 the bit is not set again. Software then writes
``ECC_CORR_COUNT`` to clear it. If one corrected word lands in the clear's own
core cycle the count reads 1, ``at_limit`` falls, and the next crossing of 16
sets the bit. With a limit of 1, that same word would leave the count at the
limit, and the clear would set the bit again at once.

Writing a limit at or below the present count sets the bit. To lower the
limit, software therefore clears the count first and then writes the new
limit. Writing ``0`` disables the limit and leaves the status bit as it is.

Order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

================================================ ===========================================
case                                             outcome
================================================ ===========================================
same counter updated by consecutive descriptors  every update is counted (forwarding)
same counter updated with one or two empty read  both updates are counted (section Clock
slots of its bank between the two                gating and scan)
read-and-clear against descriptors in flight     order free, none lost or counted twice
read-and-clear against a queued update           updates already in the bank queue are
                                                 counted after the clear
read and write accepted in one ``ctl_clk`` cycle the read returns the value before the write
write to ``CMD`` while busy                      SLVERR, the command is dropped
``IRQ_STATUS`` clear against a new error         the bit stays set
``IRQ_STATUS[1]`` clear while at the limit       the bit is cleared and stays clear until
                                                 the crossing is re-armed
``ECC_CORR_COUNT`` clear with corrected words in the count restarts from those words, the
its core cycle                                   crossing is re-armed one ``ctl_clk`` cycle
                                                 after the clear reaches the core, and the
                                                 bit is set again if the count is still at
                                                 the limit
``ECC_CORR_COUNT`` clear less than one           the bit is set only if a ``ctl_clk`` edge
``ctl_clk`` cycle after the count reached the    saw the count at or above the limit
limit
``ECC_CORR_LIMIT`` write against a crossing      a crossing of the old limit seen before
                                                 the write sets the bit; from the write on
                                                 only the new limit counts, and a new limit
                                                 at or below the count sets the bit
``ECC_*_COUNT`` clear against new events         events of that cycle are counted after the
                                                 clear
``ECC_UNCORR_COUNT`` clear against a detection   from release 2.1, a detection of the clear's
                                                 core cycle is counted and taken by
                                                 ``ECC_LAST_FAIL``; one of the cycle before
                                                 is dropped with the old count
two detections in one core cycle                 the count takes both, ``ECC_LAST_FAIL``
                                                 the lower BFR-id
``INJ_CTRL`` arm against a write to the target   the injection takes the next write after
                                                 the arm reaches the bank
================================================ ===========================================

Resets
------

Both resets are asserted and released synchronously through a two-stage
synchronizer in their own domain, and both clocks must run while either reset
is low. ``rst_n`` must be held low for at least 16 ``clk`` cycles and
``ctl_rst_n`` for at least 8 ``ctl_clk`` cycles.

A port never accepts a transfer while the logic behind it is in reset. A
domain counts as in reset from the cycle its registered reset asserts, up to
three cycles after the pin falls. A transfer accepted in those cycles may be
lost, and the reset clears its effect.

=========================== ================================================================
reset                       effect
=========================== ================================================================
``rst_n`` alone             clears the descriptor FIFO, the compactor, the distributor, the
                            partitions, ``SET_ENABLE``, the ECC counts and log and an armed
                            injection. ``desc_ready`` is low until the init sweep has
                            zeroed every counter (a few cycles more than 256 after
                            the registered reset ends, so wait for ``desc_ready`` or
                            ``STATUS[1]``). A command in flight ends with error and no result.
                            Accesses to core-domain registers (``SET_ENABLE``,
                            ``ECC_*``, ``INJ_CTRL``) are held, with their readies low,
                            until the core's registered reset has ended; ``CMD``
                            writes are answered OKAY at once and end with error. A
                            core-domain register write accepted before the reset is
                            answered OKAY and takes effect either before the reset,
                            which then clears it, or after it. The
                            cleared ``ECC_CORR_COUNT`` re-arms the corrected-error
                            limit, and ``IRQ_STATUS[1]`` keeps its value.
``ctl_rst_n`` alone         clears the AXI port and the control-domain registers
                            (``ECC_CORR_LIMIT`` and both interrupt bits among them),
                            and ``irq`` falls. Counting goes on, and ``SET_ENABLE`` keeps its
                            value. A command already sent to the core still runs (a
                            read-and-clear still clears); its result is dropped. A
                            write to a core-domain register in flight may or may not
                            take effect.
both                        everything above; the unit starts as after power-up
=========================== ================================================================

Clock gating and scan
---------------------

From release 3.0 a bank's SRAM is clocked only in the cycles in which it
takes a read or a write, so the SRAM of an idle bank is not clocked at all,
and register groups that hold their value are not clocked either. None of
this is visible at the ports. The function, the register map and every
latency are those of release 2.1, and only the power changes.

Each bank starts at most one operation every two cycles, in its read slots.
Its forwarding history, which holds the new counts of its last three read
slots, moves on each of those slots while it holds an operation, also on a
slot that starts none. Two updates of one counter that the bank starts 4 or 6
cycles apart, with one or two empty read slots between them, are therefore
both counted, as at every other spacing. The second takes the first one's new
count from the history, and a flip injected into the first one's write stays
hidden (section ECC errors and injection).

``scan_en`` is the test enable of every clock gate, the SRAMs' included. In
scan shift every SRAM is clocked in every cycle and takes whatever access the
chains have shifted into its request registers, so it can write any word.
The counters are therefore not kept through a scan test. After the test both
resets are applied as after power-up, and the core reset's init sweep zeroes
every counter before ``desc_ready`` rises.

Partition ports
---------------

``acct_partition`` is placed four times as ``u_part0`` to ``u_part3`` and owns
the counters whose index has ``n[1:0]`` equal to its number. All its ports are
on ``clk`` and every output is a register output.

==================== ===== ============ ===================================================
port                 dir   width        function
==================== ===== ============ ===================================================
``clk``              in    1            core clock
``rst_n``            in    1            core reset, registered in the relay stage, active low
``lane_valid``       in    W            this partition's lane valids
``lane_index``       in    6W           per lane, bit index ``i[7:2]``: bank ``i[3:2]`` in
                                        ``[1:0]``, address ``i[7:4]`` in ``[5:2]``
``lane_si``          in    4            set identifier of the lane group
``lane_len``         in    14           packet length of the lane group
``credit``           out   4            one pulse per entry taken from a bank queue
``cmd_valid``        in    1            a command, one cycle
``cmd_clear``        in    1            read-and-clear when set
``cmd_bank``         in    2            bank of the command
``cmd_addr``         in    8            SRAM address of the command
``rsp_valid``        out   1            high for the four beats of a result
``rsp_data``         out   32           beat 0 bytes ``[31:0]``, beat 1 bytes ``[63:32]``,
                                        beat 2 packets ``[31:0]``, beat 3 packets
                                        ``[47:32]`` in ``[15:0]``, corrected in ``[16]``,
                                        uncorrectable in ``[17]``
``inj_valid``        in    1            arm or disarm, one cycle, sent to every partition
``inj_select``       in    1            with ``inj_valid``: arm here, else disarm
``inj_bank``         in    2            bank of the injection
``inj_addr``         in    8            address of the injection
``inj_bits``         in    15           ``[6:0]`` first bit, ``[13:7]`` second bit,
                                        ``[14]`` flip both
``inj_armed``        out   1            an injection is armed here
``ecc_corr``         out   4            per bank, a corrected word this cycle
``ecc_uncorr``       out   4            per bank, an uncorrectable detection this cycle
``ecc_fail_bank``    out   2            bank of the lowest counter index (address,
                                        then bank) with ``ecc_uncorr`` set
``ecc_fail_addr``    out   8            its address
``init_done``        out   1            the init sweep has ended
``scan_en``          in    1            scan shift enable
``scan_in``          in    PSC          scan chain inputs (``PART_SCAN_CHAINS``)
``scan_out``         out   PSC          scan chain outputs
==================== ===== ============ ===================================================

The distributor sends at most as many entries to a bank queue as it holds
credits for. Each queue has 16 entries and starts with 16 credits. A command
goes to a one-entry command register in the bank scheduler and returns no
credit; the top sends at most one command at a time, and never during the init
sweep.
