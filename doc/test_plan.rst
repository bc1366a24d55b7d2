Test plan
=========

The top-level testbench ``ambleside_acct_tb`` works the unit through its ports
alone: the descriptor link, the AXI4-Lite control port, ``irq`` and the two
resets. It was written from the Interface document and the specification, and
it looks inside ``dut`` only to load counter words into the SRAM models
(section Backdoor loads). The partitions are tested where they stand, so
every partition behaviour is reached through the top.

How the testbench checks
------------------------

The testbench keeps a scoreboard of all 4,096 counters. Each counter holds a
settled count and the lengths of the updates accepted since, in order. A
command result must be the settled count plus a prefix of those updates,
because the order of a command against descriptor acceptance is free. A
read-and-clear then settles at zero with the rest still pending, and the final
read of every touched counter must take up all of them. So the returned count
and the later count add up to the total, and an update that is lost, counted
twice or taken out of order shows up as a count that no prefix gives.

The ECC expectations come from the testbench's own Hsiao functions. Before any
ECC run uses them, they are checked against the vectors in
``tests/cases/hsiao_vectors.hex``, which ``model/gen_vectors.py`` writes from
the reference model in ``model/acct_model.py``. The model's own tests check
that the file is current.

Two port checkers run in every test. One holds the AXI slave to its rules
(responses held until taken, no response without a request, only OKAY or
SLVERR, nothing ready or valid during a control reset, known outputs and
``irq`` after reset). The other holds ``desc_ready`` low during a core reset
and for the 256 cycles of the init sweep after it.

``clk`` takes its period from ``+period_ns``, and ``ctl_clk`` toggles on every
rising edge of ``clk``. All stimulus changes on the falling edge of ``clk``,
and AXI signals change only on the falling edge before a rising edge of
``ctl_clk``. Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a
watchdog of 2,000,000 cycles.

Runs
----

The review findings are numbered as in the Design review document.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - run
     - what it covers
     - findings
   * - ``+test=workload``
     - Back-to-back descriptors of W set bits (bits 0 to W-1 and 8 to 8+W-1
       in turn), then random W-bit spreads, then fully set BitStrings. The run
       prints ``compactor_width``, ``updates_per_cycle``,
       ``random_updates_per_cycle``, ``fullset_cycles_per_packet`` and the
       window of the traffic (``workload_start_ns``, ``workload_end_ns``),
       measured from descriptor handshakes once the FIFO is full. It fails
       below 0.99 W updates a cycle or above ceil(256/W) cycles a BitString,
       and it reads every touched counter at the end.
     - 4, 5
   * - ``+test=traffic +seed=N``
     - Random descriptors of every shape (empty, one to three hot bits, W
       bits, more than W, fully set, one bank, repeats) with random gaps.
       Reads and read-and-clears of hot counters run while the traffic and
       its backlog drain, and every touched counter is read at the end.
     - 9
   * - ``+test=hazard``
     - One counter updated at descriptor spacings 1 to 12 with a read among
       the updates, and two addresses of one bank in turn. A read-and-clear
       is swept across a burst of updates to its counter, from 12 cycles
       before the command to 48 after, and updates follow right behind a
       read-and-clear.
     - 14, A1, P4
   * - ``+test=ecc``
     - Single flips in byte, packet, reserved and check bits of idle
       counters, found by a command or by an update. Double flips that are
       read, read again, updated and cleared. Flips under a stream of updates,
       which are overwritten, and a second update 2 to 16 cycles behind the
       flipped write, which forwards up to 6 and sees the flip from 8. Two
       detections in one cycle, from a higher bank or partition too, log the
       lowest BFR-id. Also a replaced injection, an injection that names
       one bit twice with ``[16]`` set, whose flips cancel so that the next
       read is clean and counts nothing, the counts,
       ``ECC_LAST_FAIL``, ``IRQ_STATUS`` and ``irq`` with and without enable,
       write-1-to-clear and empty strobes, and a bad counter updated every
       two cycles and cleared among the updates. The ``IRQ_STATUS`` clear is
       swept across an error cycle by cycle (the error wins in its own
       cycle), and the count clear is swept the same way.
     - 2, R1
   * - ``+test=ecc_sweep``
     - One single flip at each of the 128 bit positions in each of the 16
       banks. Every flip must be corrected once, and the final counts and
       values are checked.
     - 2
   * - ``+test=corner``
     - A read of a counter that holds a count fills ``RESULT`` before both
       resets. A command in the init sweep after them ends with error, and all
       four ``RESULT`` registers must read zero. The first command and the
       first descriptor right after the sweep work. Disabled sets and empty
       descriptors change nothing. The FIFO is filled by a held source and
       then starved, with read-and-clears across both. One bank's queue is
       kept full with no credit while 40 commands go to that bank. Bursts of
       one, W+1, 2W+1 and 17 set bits take ceil(n/W) cycles each.
     - 1, 5, 8, 13
   * - ``+test=axi``
     - The reset value of every register, the masks and byte strobes of every
       writable register, read-only registers and unmapped addresses (SLVERR
       with zero data). ``CMD`` while busy is answered SLVERR and dropped, so
       the running command ends with its own status and all four ``RESULT``
       words of its counter, and the counter of the dropped read-and-clear
       keeps its count. ``CMD`` and ``INJ_CTRL`` are written with empty and
       partial strobes. ``bready`` and ``rready`` are held low, address comes
       before data and data before address, and a read and a write of one
       register are taken together.
     - none
   * - ``+test=reset_core``
     - ``rst_n`` alone at its minimum length in mid-traffic. During it,
       ``STATUS`` is read, a ``CMD`` write is answered at once and ends with
       error and zero ``RESULT`` registers, and a ``SET_ENABLE`` write and an
       ``ECC_UNCORR_COUNT`` read are held and finish after it. An armed
       injection is cancelled, ``IRQ_STATUS`` and ``irq`` are kept, and the
       held descriptor is taken as ``desc_ready`` rises. A core reset with the
       FIFO full must bring none of its old descriptors back once the FIFO
       fills again. Also a command in the init sweep, which must end with
       error and zero ``RESULT`` registers, and both resets together and
       overlapped. The overlapped pair cuts a read-and-clear in flight, after
       which ``CMD_STATUS`` and ``RESULT`` must read zero. Every one of these
       commands follows a read that leaves a count in ``RESULT``. Last come
       both resets with ``scan_mode`` high, with accesses while it stays high.
     - 3, 13, R4, P1
   * - ``+test=reset_ctl``
     - ``ctl_rst_n`` alone at its minimum length in mid-traffic, with a read
       and a write held through it and taken right after. The control
       registers are cleared and ``irq`` falls, while ``SET_ENABLE`` (with a
       set disabled), the counts and ``ECC_LAST_FAIL`` are kept and counting
       goes on. An uncorrectable detection during a long control reset is
       counted without setting ``IRQ_STATUS``.
     - 3, 10
   * - ``+test=reset_sweep``
     - A read-and-clear cut by ``rst_n``, by ``ctl_rst_n`` and by both, at
       every ``clk`` cycle of its life from the first AXI cycle of the ``CMD``
       write to its last result read, so through both crossings. The outcome
       must be one that the Interface document allows (error and no result, or
       the result, and cleared or not), and it may change only once along the
       sweep. Each swept command follows a read of another counter that leaves
       its count in ``RESULT``, and where the outcome is error, ``CMD_STATUS``
       must read done and error and all four ``RESULT`` registers zero. The
       control reset cuts a counter of bank 0 in partition 0 while address 0
       of that bank, where the cleared ``CMD`` register points, holds a count.
       That count is read exactly after every cut and must not have changed.
     - 3, P1
   * - ``+test=wrap``
     - Counter words near their wrap are loaded through the SRAM backdoor
       (below) into all 16 banks. Plain updates carry the byte counts from
       bit 40 through bit 63 and past 2^64, and the packet counts past 2^48,
       and leave the upper 24 byte bits at zero, ``0x010000``, ``0x555555``,
       ``0xAAAAAA`` and ``0xFFFFFF``. Four updates of one counter at
       descriptor spacings 1 to 6 carry at the second update, so the
       forwarded states hold both values of every byte bit from 40 up. All
       these counters are read and then read-and-cleared. Single flips in
       byte bits 40 to 63 and packet bits 40 to 47 are corrected by a read,
       a read-and-clear or an update at the wrap, with the corrected status
       and ``ECC_CORR_COUNT`` checked.
     - A1, P2

The reset runs also start from a random state of every register and memory
(``+verilator+rand+reset+2`` with a seed of their own), and every port check
waits until both resets have been held for their minimum length.

Backdoor loads
--------------

No run can add 2^48 packets or 2^64 bytes, so ``+test=wrap`` writes chosen
counter words straight into the SRAM models. This is the one place where the
testbench reaches past the ports. The package ``fakeram_backdoor_pkg`` in
``models/fakeram_backdoor_pkg.sv`` holds a queue of loads for each of the 16
banks, and ``models/fakeram_256x128.sv`` serves it. Each model instance reads
its partition and bank once at time zero from its own instance name (the
digit after ``u_part`` and the index after ``g_bank[``). A fixed path in the
testbench would not hold in every simulation, because the RTL has
``u_part0.g_bank[0].u_ram.u_macro``, the top's netlist keeps the partitions
as ``u_u_part0``, and the partition's netlist names the macro
``u_g_bank[0].u_ram.u_macro``. From release 3.0 a model takes its loads as
soon as the testbench posts them. The package counts the loads posted
(``posted``), and each model waits on that count. Release 2.1's models took
them on the falling edge of their clock pin, but a gated SRAM has no clock
edge while its bank is idle, which is exactly when the testbench loads
(Design review, finding P2). Nothing else in the model or the package
changed, and the testbench is unchanged. The package is compiled ahead of
the models in the bench of both designs, in the power bench and in the scan
shift and four-state simulations.

The testbench encodes each word with its own Hsiao functions (checked against
the vectors first), places it by the address map of the Interface document
(section Counter index and BFR-id) and sets the scoreboard to the loaded
count. It loads only after the init sweep has ended, with ``desc_ready`` high
and ``STATUS[1]`` set, and only while every bank is idle, so no operation on
the word is in flight and no write-back can land over the load. Before the
first load it checks that exactly one model serves each bank, and after each
batch that every load was taken.

The corrected-error limit
-------------------------

The tests of the corrected-error limit are part of
``tb/ambleside_acct_tb.sv``. They were written for release 1.2 from the
Interface document by someone other than the author of the control port's
change, and release 2.0 runs them unchanged. ``+test=axi`` expects the map of
release 1.2 (``0x028`` answers OKAY, and ``IRQ_ENABLE`` reads ``0x3`` after an
all-ones write). The design file holds twelve runs at most, and all twelve
are taken, so each of the two tests follows another one in the same
simulation (``+then=NAME``), after both resets are pulsed.

======================================================= ===========================================
run                                                     what it adds
======================================================= ===========================================
``+test=axi +then=corr_limit``                          write and read back of ``0x0``, ``0x1``,
                                                        ``0x8000_0000`` and ``0xFFFF_FFFF`` with
                                                        OKAY; single steps to a limit of 5; jumps
                                                        of 1, 8 and 16 onto a limit of 16; limits
                                                        ``0x100``, ``0x8000_0000``, ``0xFFFF_FFFF``
                                                        and ``0``; a limit written at or below
                                                        the count; a limit write and a status
                                                        clear each swept from two edges before to
                                                        two edges after the crossing; a count
                                                        clear swept across one corrected word at
                                                        limits 1 and 16 in both phases of
                                                        ``ctl_clk``, each followed by a second
                                                        crossing; ``irq`` with ``IRQ_ENABLE[1]``
                                                        set and clear
``+test=reset_ctl ... +then=corr_limit_reset``          ``rst_n`` alone for 16 cycles in
                                                        mid-traffic (limit, status and ``irq``
                                                        kept, the count cleared and the crossing
                                                        re-armed); ``ctl_rst_n`` alone for 8
                                                        ``ctl_clk`` cycles with corrected words
                                                        landing around it; ``ctl_rst_n`` cutting a
                                                        count clear at every ``clk`` cycle of its
                                                        write; both resets together at their
                                                        minimum lengths
======================================================= ===========================================

The bench cannot look inside the design, so it measures two delays once and
holds every later case to them: a control write takes effect one
``ctl_clk`` edge after its handshake, and ``irq`` rises 17 or 18 edges
after a corrected word is sent, depending on the slot phase. Cases that the
Interface document fixes to the edge are checked to the edge; jumps of 8 or
16 words are checked in a window of four edges, because the document does
not say how the banks' words fall into core cycles. The saturated count of
``0xFFFF_FFFF`` needs 2^32 corrected words, so only the model covers a limit
reached at saturation. The chained test after ``reset_ctl`` inherits its
random start state through that run and has no random start of its own.

First-failure capture
---------------------

Release 2.1 was a metal-only change on release 2.0.1, so the cases below came
with the change, as patches to a copy of the bench, the model and the design
file. From release 3.0 they are part of the bench, the model and the design
file. They were written from the Interface document (sections Registers and First
failure) by someone other than the author of the RTL patch. The bench
decides each case at its ports: after a clear, ``ECC_LAST_FAIL[31]`` must be
set exactly when ``ECC_UNCORR_COUNT`` is nonzero, and ``[12:0]`` must name the
first detection that the count holds.

The new test runs as ``+test=ecc +then=first_fail``, after both resets are
pulsed, because the design file has no room for a thirteenth run. The
package expects ``ID`` to read ``0x4143_0101`` in every run that
reads it. ``+test=ecc`` keeps its cases and checks them by the new rule: the
eight double errors expect the first of them to stay in the register, each
pair of detections in one cycle follows a count clear, and the count clear
that is swept across one error also reads ``ECC_LAST_FAIL`` at every offset.
``+test=axi`` also writes each byte lane of the writable registers alone
(section Mutants that survive).

``first_fail`` loads words with two flipped bits through the SRAM backdoor
into nine counters of set 6, again after each core reset. An update of such
a counter is one detection and writes the word back as it was read, so one
counter can fail as often as a case needs. The last column of the table
gives what the patched bench saw on the RTL of release 2.0.1.

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - case
     - expected
     - release 2.0.1 RTL
   * - ``ID`` read
     - ``0x4143_0101``
     - fails in every run that reads it
   * - three failures after a reset, the second with a lower BFR-id
     - the first is kept, the count reads 3
     - fails, the register names the latest
   * - a count write with no strobe, then one with a strobe of ``0x4``
     - the first changes nothing, the second clears ``[31]`` and keeps
       ``[12:0]``
     - fails, ``[31]`` stays set with a count of 0
   * - a clear, then two failures
     - the first is taken and kept
     - the first passes, the second fails
   * - four banks in one cycle after a clear, then a lower BFR-id
     - the lowest of the four is taken and kept
     - the first passes, the second fails
   * - four banks in one cycle after a first failure
     - the first failure is kept, the count reads 5
     - fails
   * - a failure in the clear's core cycle, register valid before
     - the count reads 1, the register names that failure (finding M1)
     - passes
   * - the same, register not valid before
     - the same
     - passes, but the clear ahead of it left ``[31]`` set
   * - a failure one core cycle before the clear, valid and not valid before
     - the count reads 0 and ``[31]`` is clear. ``[12:0]`` names the earlier
       failure when the register was valid, and the dropped one when it was
       not. The next failure is taken.
     - fails, ``[31]`` stays set
   * - two banks failing in one cycle around the clear, register valid
     - the count reads 2 and the register names the lower BFR-id, or the
       count reads 0 as above
     - fails where they are dropped
   * - core reset at every ``clk`` cycle of a count clear's write
     - the count and the register read zero, and the next failure is taken
     - passes
   * - control reset at every ``clk`` cycle of a count clear's write
     - the register and the count agree as above, whether or not the clear
       took effect, and the next failure is taken or not as the count says
     - fails at the 10 offsets where the clear took effect
   * - saturated count
     - the register keeps the first failure (model only, since 2^32
       detections are out of reach)
     - not run

The bench cannot see the core cycle in which a clear or a detection lands,
so it sweeps one across the other. The count clear's write starts at a fixed
``ctl_clk`` edge, and the descriptor that brings the detection is offered
from 48 ``clk`` cycles before that edge to 16 after it, one cycle at a time.
At each offset the count must read 0 or the number of detections and the
register must agree with it. Along the sweep the outcome must change exactly
once, from dropped to kept, so the sweep is seen to cross the clear. A bank
reads on every other core cycle, so the sweeps run after a core reset
released in each phase of ``ctl_clk``, as in the corrected-error limit tests.

In each phase the first sweep, with the register not valid, measures where
the clear stops dropping the detection. The sweep with the register valid
must find the same edge, and the one with two banks runs over six cycles
either side of it. Offsets are counted in ``clk`` cycles from the start of
the clear's write to the cycle in which the descriptor is offered.

===== ==================== ==================
phase last offset dropped  first offset kept
===== ==================== ==================
0     -16                  -15
1     -15                  -14
===== ==================== ==================

Two copies of the RTL patch changed by hand show which core cycles these
are. One whose index does not load in the clear's cycle, and one whose valid
bit falls in that cycle despite a detection, both fail only in phase 0, at
offsets -15 and -14. So phase 0 brings the detection into the clear's own
core cycle, and phase 1 brings it into the core cycle before the clear
(offset -15) or the one after it.

The two reset sweeps cut a count clear at every ``clk`` cycle from its first
AXI cycle to four cycles after its response (offsets 0 to 12), with one
failure counted beforehand. ``rst_n`` is held for its minimum of 16 cycles
and ``ctl_rst_n`` for its minimum of 8 ``ctl_clk`` cycles. The control reset
stops the clear at offsets 0 to 2 and lets it through from offset 3 on. Its
outcome may change only once along the sweep, and both outcomes must be seen.

On the RTL of release 2.0.1 the patched bench fails four of the twelve runs.
``test=axi,then=corr_limit``, ``test=reset_core,...`` and
``test=reset_ctl,...,then=corr_limit_reset`` fail on ``ID`` alone. In
``test=ecc,then=first_fail``, ``ecc`` fails 28 checks (the seven later double
errors, the four count clears ahead of the pairs and of the second review
case, and the 17 offsets at which the swept count clear dropped the error),
and ``first_fail`` fails as the table shows, at every offset that the clear
drops in both phases. The other eight runs pass. A run stops after 40
errors, so these counts were taken with ``+max_errors=100000``.

Power bench
-----------

The idle and quarter loads of the specification (section Power at three
loads) are runs of a bench of their own, ``tb/acct_power_tb.sv``, because
the testbench above is locked. It drives the top through its ports, arms
injections through the registers and reads counters back with commands.
Two runs also load uncorrectable words through the SRAM backdoor package, as
the locked bench does. Its design files run
it at the top (``designs/ambleside_acct_power.json``) and, for the
partition, through ``u_part0`` (``designs/acct_partition_power.json``).

Each run holds both resets for 16 cycles, waits for ``desc_ready``, checks
that ``STATUS`` reads the init sweep done and that ``CONFIG`` gives the
package's ``W``, and prints ``FIGURE compactor_width``. It ends with ``FIGURE
cycles`` and ``BENCH PASS`` or ``BENCH FAIL``, stops after 20 errors and has
a watchdog of 30,000 cycles. The idle and quarter runs each open a window
at a ``ctl_clk`` sampling point for 3,000 core cycles (2.5 us at 833 ps), so
that it holds whole control cycles. Its start and end are printed as FIGURE
lines, which the power configurations take as the window, and an AXI
request or response inside it is an error.

.. list-table::
   :header-rows: 1
   :widths: 16 34 34 16

   * - run
     - what it drives
     - what it checks and prints
     - findings
   * - ``+test=idle``
     - Five descriptors of three set bits over all partitions, the last one
       twice, drained and read back. Then a window with no descriptor and no
       AXI transfer.
     - No descriptor offered or taken in the window, and every touched
       counter read again after it. ``idle_start_ns``, ``idle_end_ns``,
       ``idle_updates_per_cycle``.
     - P3, P6
   * - ``+test=quarter``
     - One descriptor of ``W`` set bits every fourth cycle, each due at an
       exact edge, from 24 descriptors before the window to 16 after it.
       Descriptor ``k`` takes banks ``kW`` to ``kW+W-1`` modulo 16, so two
       consecutive ones touch ``2W`` banks and every bank takes ``W``
       updates in 16 descriptors. Each bank uses four counters (two sets by
       two rows), never the same one twice in a row, with random lengths.
     - Every descriptor taken at its due edge, the window at its planned
       edge, and ``W/4`` updates a cycle in the window within 1% (2 at
       ``W`` = 8). Every touched counter read back. ``quarter_start_ns``,
       ``quarter_end_ns``, ``quarter_updates_per_cycle``.
     - P3, P6
   * - ``+test=history_gap``
     - 44 pairs of updates, each pair on a counter of its own, taken 1 to
       11 edges apart from both edge parities, so their reads lie 2 to 12
       cycles apart in either slot phase, with one and two empty read slots
       of the bank between them among the cases. Half the pairs run alone,
       and in the other half the other banks take updates of their own
       counters around and between the two. A single-bit flip is armed for
       the first update of each pair.
     - Each pair's counter and the background counters read back. The flip
       must stay hidden (no corrected word) up to 6 edges apart and be
       corrected exactly once from 8 edges on, so a history that keeps a
       state past its window fails too. ``history_gap_pairs``.
     - P4
   * - ``+test=bad_forward``
     - One uncorrectable word (the zero codeword with one byte bit and one
       packet bit flipped) and one clean counter in each of the 16 banks,
       through the backdoor. The bad counter is updated at nine patterns of
       gaps (1, 2, 3, 1-1, 2-2, 3-3, 1-2, 2-3 and 3-1 read slots), each
       after 0, 1 or 2 clean updates so that the bad state lands in each of
       the history's three slots, with and without clean updates in the
       empty slots.
     - ``ECC_UNCORR_COUNT`` exact after each pattern (only the first bad
       update of a trial reads the SRAM), ``IRQ_STATUS[0]`` set,
       ``ECC_CORR_COUNT`` zero, each bad counter's read-and-clear with
       ``CMD_STATUS`` ``0x12`` and its raw fields, and every clean counter.
     - mutant 24
   * - ``+test=fail_index``
     - Two uncorrectable words in each bank of each partition, at an address
       and its complement, so every bank address bit takes both values, one
       update each.
     - After each, ``ECC_UNCORR_COUNT`` reads 1 and ``ECC_LAST_FAIL`` the
       exact BFR-id with ``[31]`` set, and after the count's clear the same
       BFR-id with ``[31]`` clear. At the end the 32 read-and-clears and a
       count of 32 naming the first.
     - mutant 18
   * - ``+test=inject_pairs``
     - In each bank of each partition, an idle counter is updated, armed
       with two different bits and ``INJ_BITS[16]`` set, updated again,
       read and then read-and-cleared. The 16 pairs differ and cover byte,
       packet, reserved and check bits. A second idle counter of the bank
       takes one bit named twice with ``[16]`` set between its two updates,
       and is read.
     - The distinct pair reads ``CMD_STATUS`` ``0x12`` and its raw fields,
       and ``ECC_UNCORR_COUNT`` grows by one at the read and again at the
       clear. The same-bit pair reads ``0x02`` and both updates, with
       ``ECC_CORR_COUNT`` still zero. Every touched counter read back.
       ``inject_pairs_banks``.
     - mutant 26

A run therefore fails if the load is off its definition (a descriptor late,
refused or inside the idle window, an AXI transfer inside a window, the
quarter rate outside its band) or if a read-back is wrong. All six runs
pass on the RTL of both levels. The design files hold all six, so the
sign-off's ``gatesim`` check of a power configuration runs them on the
synthesized and final netlists. The results of the first five there are
measured in the run record Release 3.0. ``+test=inject_pairs`` passed on
the partition's synthesized and final netlists in run ``release-3.2``.

Negative checks were seen to fail as follows. ``+test=history_gap`` fails
on a copy of the RTL whose history slots move only with an operation
merging. There the pair whose second update reads its counter with two
empty read slots between comes back one update short (finding P4).
``+test=quarter`` fails on its rate check when a copy of the bench offers a
descriptor every third cycle. ``+test=fail_index`` fails on a copy of the RTL with bit 4 of
bank 1's failing address forced high (counter 3268 read as ``0x80000dc5``
for ``0x80000cc5``), and ``+test=bad_forward`` on a copy in which bank 2
drops the uncorrectable flag of a state forwarded from the third slot
(``ECC_UNCORR_COUNT`` 80 for 96). ``+test=inject_pairs`` fails on a copy
with the compare of the two injection bit fields inverted, in every bank
or in bank 1 of ``u_part0`` alone. With the latter only that bank fails.
Its distinct pair reads ``CMD_STATUS`` ``0x02`` for ``0x12``, and its same-bit
pair ``0x0a`` for ``0x02``.

Macro power check
-----------------

``scripts/check_macro_power.py`` holds a power run to the IR rule of the
specification (section Power and IR drop). It reads the run's instance list
(``power/instances.tsv``), adds what the configuration and the files it
includes charge each macro type by ``power.macro_mw``, and fails for every
256x128 SRAM below 3 mW and every 64x64 register file below 1 mW. It also
fails when the list holds no such macro, or when the list or the
configuration cannot be read. ``make macro-power-check`` runs it on the
sign-off runs of both levels. At the top the SRAMs stand inside the
hardened partitions, so the top's list gives the five register files, and
the partition's run covers the SRAMs.

Its self-test, ``make macro-power-selftest``, gives the check
``tests/cases/macro_power_low.tsv``, which holds one SRAM above 3 mW and one
below it. The self-test passes only if the check fails and names the second
SRAM as the cause, and the check was seen to fail there.

Rectangular top
---------------

The rectangular top of release 3.1 has the L's RTL and synthesized netlist,
so the testbench, the power bench, the mutants and the equivalence proof of
the top serve both tops. What is new is its layout, and the checks below
hold it.

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.py``, given the level ``ambleside_acct_rect``,
holds the derivative to its floorplan (Specification, section Rectangular
derivative):

- the outline is one rectangle from the origin, within the limits'
  ``die_area_um2``, and two partitions and the middle channel high;
- four partitions stand in two rows, the lower R0 and the upper MX, with x
  origins on the 0.432 um grid and y origins on the rows, channels of at
  most 12 um, and a column on the grid within the area bound;
- the five register files stand as drawn in the column's east strip;
- every port bit is in exactly one pin group (the west edge, the south edge
  under the column, or the foot of the channel between the lower
  partitions), and no pin is on the north or east edge.

CI runs it as ``make ci-floorplan-rect`` on the plan and the pin regions that
the floorplan and pin scripts write from the synthesized netlist, because CI
routes no partition, whose views a layout of the derivative would need. Its bad input,
``tests/cases/floorplan_rect_upper_r0.json``, is the derivative's settings
with the upper row drawn R0. CI passes only if the check refuses that plan
for the orientation of ``u_part2``, and the check was seen to fail there, on
``u_part2``, ``u_part3`` and the settings' row orientations. ``make signoff``
runs it on the final DEF (``check-floorplan-rect``), where it also reads the
placed pins and their layers, the keep-outs around the partitions and
register files, the supply pins, the utilization and the scan chains.

Sign-off with two tops
~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` builds the partition and both tops to GDS and runs the
following for the derivative, next to the same steps for the L. A failure of
any of them fails ``make signoff``.

=============================== ======================================================
target                          what it runs on the rectangular top
=============================== ======================================================
``signoff-ambleside_acct_rect`` the sign-off command on ``signoff/ambleside_acct_rect.toml``
                                (run ``ambleside_acct-rect``)
``power``                       the power at idle, quarter and full load,
                                ``signoff/power/ambleside_acct_rect_LOAD.toml``, each
                                partition charged its figure at that load
``macro-power-check``           the register files of the derivative's sign-off run
                                against the IR rule
``bumps-check``                 each top's committed bump sources against its final mesh
``audit-ambleside_acct_rect``   the audit of the final netlist
``check-flat-timing-rect``      flat timing across the partition and the rectangular
                                top, in both modes at SS, TT and FF
``check-scan-shift-rect``       the scan shift through every chain of the partitions and
                                of the rectangular top
``check-spares-rect``           the spare inventory of the rectangular top
``report-leakage``              leakage at SS and TT of the partition and of the block
                                with each top
``check-floorplan-rect``        the floorplan check on the final DEF
=============================== ======================================================

The four-state check runs on the RTL, which both tops share. The outline
check holds the L to the extract of release 1.2 and has no counterpart here,
because the derivative's outline and pins are new and nothing earlier holds
them.

What is not covered
-------------------

The saturation of the ECC counts needs 2^32 errors, so no run reaches it,
and only the model checks that ``ECC_LAST_FAIL`` keeps the first failure
through it.
Counter wrap and the byte count bits from about bit 40 up are reached only in
``+test=wrap``, from words loaded through the backdoor, and never by traffic
alone. Scan shift lies outside this testbench and has its own netlist
simulation. No run sends traffic after a scan test. The counters are then as
unknown as at power-up, which the reset runs from a random start cover.

The power bench leaves out the following:

- No window holds a counter command, an injection or an ECC event, so the
  power of control traffic is measured at no load.
- The quarter load is one pattern, the even spread over the 16 banks.
  Random spreads and bursts at the same mean rate are not measured.
- The partition's figure at each load is that of ``u_part0``, and the top
  charges it to all four partitions. The idle load has no traffic, and the
  quarter load spreads its traffic evenly over the partitions, so the four
  carry the same load.
- The bench takes no reset after power-up and starts from no random state.
  The resets stay with the testbench above.
- ``+test=history_gap`` sends updates only. Reads and read-and-clears among
  updates of one counter are left to ``+test=hazard``.

Mutants that survive
--------------------

The sign-off command draws mutants from the RTL of each level and runs them
on this testbench. In the draws of release 3.2 with the default seed, the
top keeps the three survivors of releases 2.0 to 3.1 below and one in the
compare that cancels a same-bit injection pair, and the partition the two
of release 3.0 in the history ring and the failing-address selection. The
command-address survivor of earlier releases is no longer drawn. Each
survivor stays listed until a better test catches it. The bench is locked,
so the better tests are runs of the power bench (section Power bench). The
sign-off's own draw on the power bench's design file of the partition
caught the partition's two survivors in release 3.0, but each level's sign-off
configuration draws with the locked bench alone, so they stay on its list,
and so does the top's survivor in the compare.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no run catches it
   * - ``acct_part_response.sv:156``: bit 4 of the address that bank 1
       gives to the failing-address selection stuck at 1 (partition, main
       draw, number 18)
     - No run of the locked bench fails a word of bank 1 at an address with
       that bit clear and reads ``ECC_LAST_FAIL`` after it.
       ``+test=fail_index`` of the power bench does, in every bank, and
       catches it.
   * - ``acct_bank_rmw.sv:292``: the uncorrectable flag of a state that bank 2
       forwards from the history's third slot lost (partition, main draw,
       number 24)
     - The locked bench updates an uncorrectable word again inside the
       forwarding window, but not often enough to reach every slot of the
       ring. ``+test=bad_forward`` of the power bench turns the ring so the
       bad state lands in each slot, and catches it.
   * - ``acct_bank_rmw.sv:136``: the compare of the two injection bit
       fields inverted, so a pair of distinct bits with flip-both set is
       cancelled and a same-bit pair flips its bit (top, main draw, number
       26)
     - The mutation is in bank 1 of ``u_part0``. The locked bench arms its
       pairs with ``INJ_BITS[16]`` set, the same-bit pair in bank 2 of
       ``u_part1`` among them, only in other banks. Bank 1 of ``u_part0``
       takes single flips alone, which the compare does not touch.
       ``+test=inject_pairs`` of the power bench arms both kinds of pair in
       every bank, and catches it with the mutation applied by hand.
   * - ``acct_clock_gate.sv:8``: the clock of one queue entry's gate inverted
       (top, main draw, number 15)
     - The entry then loads on the falling edge, half a cycle early, with
       the same data. Without delays no run can see the difference.
   * - ``acct_ctl_port.sv:262``: the control reset of ``corr_count_clear``
       lost (top, control draw, number 90)
     - The flag is a one-cycle request that falls by itself one cycle after
       the write that raised it, and in the control port it only re-arms the
       crossing, which a control reset re-arms anyway (the limit reads zero
       until written). The Interface document leaves a count clear that a
       control reset cuts free to take effect or not. The sweep of a control
       reset across a count clear at every ``clk`` cycle of its write was
       added for this mutant in release 1.2 and does not catch it. A better
       test would need a change to the locked bench. For release 2.1, whose
       bench copy may change, a sweep that holds the write through the
       control reset, so that the port may take it in the reset's first
       cycles, was tried on both count clears with the mutant applied by
       hand. Every offset ended as on the unchanged RTL.
   * - ``acct_core_ctl.sv:375``: the core's own error answer to a command
       (``command_error``) stuck at 0 (top, control draw, number 108)
     - The answer is unreachable. A proof from reset with every port free and
       both resets held for their minimum lengths shows that the core never
       starts a command while it is not ready (run record Proof of the core's
       command-error answer, ``make formal-command-error``). The answer stays
       in the RTL as a guard, and its mutant cannot be caught.

For release 2.1 the sign-off command runs the patched bench on the patched
copy. Its default draw gives the result of release 2.0, with the same three
survivors at the top (29 of 30 with one more proved equivalent, and 18 of
20), and takes no mutant from the first-failure logic. The draws with
``--seed 2`` and ``--seed 3`` take two from it, a lost reset of ``low_part``
(the partition of the lower failure) and the clear's term of
``last_fail_valid`` stuck at 1, and ``test=ecc,then=first_fail`` catches
both. Their survivors in the two control files are ``read_address`` (below)
and bit 11 of ``SET_ENABLE`` forced high by a write that leaves the upper
byte alone (``acct_core_ctl.sv:179``). The writes of each byte lane alone,
over zeros and over ones, were added to ``+test=axi`` for release 2.1 and
catch the second.

A draw of release 1.2's control port with ``--seed 2``, run outside the
sign-off, left one more, ``read_address`` loaded without a read taken in
``acct_ctl_port.sv``. The RTL is unchanged, so it still stands. The read data
and response are taken from the address once, the edge after the handshake,
so a later load of an unused address changes nothing at the ports. Reads
whose address moves right after the handshake were added for it and do not
catch it.

The two survivors of the partition's earlier draw that needed high byte
count bits (a forwarding select of byte bit 46 in ``acct_bank_rmw.sv``,
byte bit 56 of a result in ``acct_part_response.sv``) are caught by
``+test=wrap`` since run ``signoff-part-3``.

The vectors are written again with ``python3 model/gen_vectors.py`` after a
change to the model's code.
