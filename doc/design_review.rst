Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each worked concrete
cases through it and reported only faults that they could show. The plan
was then fixed. A second review of the fixed plan followed, and the architecture changes
made during the work (the forwarding loop over two cycles, the south pins in
the channels, the partition reset registered in the relay stage) were
reviewed the same way, and so was each later change of the product (the
corrected-error limit of release 1.2, the 1.2 GHz speed grade of release
2.0, first-failure capture in release 2.1, the power recovery of release
3.0 and the rectangular derivative of release 3.1). The table keeps the
findings, their severity, the fix, and the test or run that covers each.
Runs are named by their bench plusargs (for example ``test=ecc``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A read-and-clear written into a full bank queue makes 17 entries for
       16 slots, and its dequeue returns a credit that was never spent, so a
       credit counter wraps after 16 commands.
     - serious
     - One-entry command register per bank, taken at the next read slot
       ahead of the queue, returning no credit.
     - ``test=corner`` (more than 32 commands to one bank with its queue
       full and its credits at zero); assertion in the bank queue that
       occupancy never exceeds 16
   * - 2
     - A double-bit error is logged by one operation and then cleaned away
       by a younger one that forwards its count, or logged twice; a
       single-bit error is counted up to four times.
     - serious
     - A forwarded operation ignores its own syndrome and inherits the older
       operation's uncorrectable flag; flagged operations are neither updated
       nor logged again.
     - ``test=ecc`` (single and double injections on idle and busy counters),
       ``test=ecc_sweep`` (a single flip at every bit of every bank)
   * - 3
     - ``ctl_rst_n`` falls just before a ``ctl_clk`` edge while a
       read-and-clear completes, so part of the command register resets and
       the wrong counter is cleared.
     - serious
     - Both resets asserted and released synchronously; the registered reset
       holds every ready and valid low; each domain ignores the other while
       it is in reset.
     - ``test=reset_sweep``, ``test=reset_core``, ``test=reset_ctl``
   * - 4
     - Identical packets with bits 0 to 7 set reach only 8 banks and run at
       4 updates a cycle.
     - serious
     - The throughput workload is defined exactly (two consecutive packets
       touch 2W banks); random figures are stated as expected values.
     - ``test=workload``
   * - 5
     - At W = 7 an 8-bit packet takes two cycles, so 8-bit traffic runs at 4
       updates a cycle.
     - serious
     - Throughput at width W is defined as one packet a cycle up to W set
       bits; lane groups never mix packets.
     - ``test=workload`` at the chosen width
   * - 6
     - Mirroring the east SRAM column turns all pins to the partition edges.
     - serious
     - West column MY, east column R0.
     - floorplan check in CI (orientation and pin side); layout picture
   * - 7
     - Adding 3 mW to each 256x128 on top of its Liberty doubles the SRAM
       power and breaks the top's share of the IR limit.
     - serious
     - Nothing added to the 256x128; 1 mW on each 64x64; 2.5% top and 0.5%
       partition; bumps modelled as points under their pads.
     - sign-off ``ir`` at both levels (runs ``signoff-part-2``, 0.41%, and
       ``signoff-top-2``, 1.55%)
   * - 8
     - Five 64x64 macros with free-running port clocks draw about 30 mW in
       the upper arm.
     - serious
     - Each FIFO port clock gated by its enable; FIFO bypassed when empty.
     - sign-off ``power`` and ``ir`` at the top (run ``signoff-top-2``);
       ``test=corner`` (bypass, FIFO full and empty)
   * - 9
     - A read-and-clear two cycles after descriptor D, with a backlog,
       returns a count without D.
     - minor
     - Order decided at the bank scheduler; order against descriptor
       acceptance is free, and the sum of returned and later counts is
       exact.
     - ``test=traffic``
   * - 10
     - ``ctl_rst_n`` alone restores the set enable mask, so a disabled set
       is counted again.
     - minor
     - The mask follows ``rst_n`` only.
     - ``test=reset_ctl``
   * - 11
     - With ``scan_en`` held at 1 the timer passes no edge through the kit's
       clock gate, so the flow repairs no shift hold there.
     - minor
     - The flow times shift with ``scan_en`` and ``scan_mode`` free; only
       the sign-off constraints use case analysis.
     - sign-off slack in mode ``shift`` at the fast corner (runs
       ``signoff-part-3``, +7.6 ps, and ``signoff-top-3``, +11.1 ps), with
       every gated flop timed (run record Shift timing behind the clock
       gates)
   * - 12
     - Cells and SRAMs alone already fill 54.1% of the planned partition,
       before taps and hold buffers.
     - minor
     - Taps and hold buffers counted; partition about 105 x 184 um.
     - floorplan check in CI (placed and planned utilization)
   * - 13
     - Writes only in odd slots make the init sweep 512 cycles long.
     - minor
     - The sweep writes every cycle, 256 cycles.
     - every run (first descriptor and first command right after reset)
   * - 14
     - Read, register, syndrome, correct, add, encode, write puts the write
       6 cycles after the read, in a read slot.
     - minor
     - The write lands exactly 7 cycles after its read.
     - ``test=hazard`` (same counter at read distances 2 to 8); assertion in
       the read-modify-write that no write meets a read slot

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A bad counter updated every 2 cycles is read-and-cleared; the update
       behind the clear inherits the clear's uncorrectable flag, writes the
       old bad word back over the zero, and every later update is lost.
     - serious
     - The forwarded state is that of the word being written: a
       read-and-clear passes a zero count and a cleared flag, and its flag
       goes only to its own response.
     - ``test=ecc`` (clear of a bad counter followed 2 cycles later by an
       update)
   * - R2
     - The clocks enter on separate ports with no synchronizer, and 200 ps
       of unshared branch at 5% OCV can skew them by 20 ps, so a crossing
       path repaired to zero hold slack fails.
     - serious
     - A 20 ps limit on ``clk`` to ``ctl_clk`` pin skew in the integration
       notes, added to the uncertainty between the two clocks (47 ps setup,
       28 ps hold).
     - sign-off slack between the two clocks in every corner (run
       ``signoff-top-2``);
       early sign-off of the constraints in CI
   * - R3
     - In the top's IR run each partition is one hardened block, and a
       timing view carries no power, so the mesh is judged on the FIFO and
       the top's own cells alone.
     - serious
     - Each partition instance is charged with the power of its own
       sign-off workload at its supply pins (the sign-off command's default
       for a hardened block); the run fails if that load is absent.
     - sign-off ``power``, ``ir`` and ``levels`` at the top (run
       ``signoff-top-2``: each partition counts with the 16.8 mW of its own
       run, and ``levels`` fails while a partition's run is missing or
       stale)
   * - R4
     - During a core-only reset a write to ``SET_ENABLE`` is accepted and
       lost, or never answered.
     - serious
     - Accesses to core-domain registers are held, readies low, until the
       core's registered reset has ended, then performed.
     - ``test=reset_core``

Architecture change
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - With the forwarding mux in cycle 3 and the add in cycle 4, an update
       at read distance 2 must find its predecessor's new count before its
       own mux. The predecessor's add ends in cycle 2 of the younger one, so
       the state is in place one cycle early, and the in-flight states do
       not shift between cycles 3 and 4. No failing case was found.
     - none
     - none needed
     - ``test=hazard`` (distances 2, 4, 6 and 8); placement runs of the
       partition (the add is its worst register path)
   * - A2
     - The plan put the AXI, ``irq`` and scan pins on the south edge below
       P0, with their wires running north over P0 on M7. No buffer can stand
       over a partition, so each such wire is about 190 um of M7 on the port
       driver: at global route ``scan_in`` carried 75 fF at 613 ps of slew,
       and the paths into the far partition missed by up to 565 ps.
     - serious
     - The south pins stand at the feet of the three channels between the
       partitions, where the channel rows take buffers; no pin under a
       partition.
     - floorplan check (``pins:channels``), routed top at zero overflow,
       sign-off ``electrical`` and ``slack`` at the top
   * - A3
     - The partition took its reset from the top's synchronizer through the
       test-mode bypass, and passed it through a scan-mode mux of its own to
       every register, so the reset had to reach the far partition 300 ps
       after the clock, and missed by 136 ps at placement.
     - minor
     - The partition's reset register is no synchronizer, so it sits on a
       chain without a bypass; each relay stage registers a copy of the core
       reset beside its partition.
     - placement runs of the top; ``test=reset_core`` (reset reaches all
       four partitions)

Review of the corrected-error limit
-----------------------------------

Release 1.2 added the corrected-error limit interrupt as a functional ECO on
the routed top of release 1.1 (Specification, section Corrected-error limit).
The plan of that change was reviewed in the same way before any work.
Release 2.0 has the function in its RTL, testbench and model, and lays the top
out from them. C3, C4 and C6 concern the ECO's layout on the routed top of
release 1.1. Release 2.0 has no ECO and a new base, so they are moot there,
and their rows keep only what release 1.2 did.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The control port captured only ``s_axi_wdata[16:0]`` and answered
       SLVERR outside its map, so a write of ``0xFFFF_FFFF`` to ``0x028``
       would store ``0x0001_FFFF`` and answer SLVERR.
     - serious
     - Write data captured at 32 bits (15 new port registers), ``0x028`` in
       both decoders, the unread-input entry for ``s_axi_wdata`` removed.
     - ``test=axi +then=corr_limit`` (write and read back ``0x0``, ``0x1``,
       ``0x8000_0000``, ``0xFFFF_FFFF`` with OKAY); sign-off ``structure``,
       ``slack`` and ``clocks`` on the top
   * - C2
     - With a limit of 1 and the status set, a count clear with one
       corrected word in its own core cycle leaves the count at 1, so
       ``at_limit`` never falls and no second interrupt ever comes.
     - serious
     - The ``armed`` flag, set again one ``ctl_clk`` cycle after a count
       clear has reached the core.
     - ``test=axi +then=corr_limit`` (a corrected word in the clear's core cycle at
       limits 1 and 16, then a second crossing)
   * - C3
     - The router's incremental passes also move neighbouring wires, clock
       trunks included, so "route the changed nets only" cannot be promised.
     - serious
     - Only the nets of new and rewired cells are routed anew; the count of
       nets whose wiring changed is measured and held by a goal; hold is
       checked over the whole top at FF in both modes.
     - release 1.2 only, where routing still moved 28 clock nets: the ECO's
       sign-off (``frozen``, ``goals``, ``slack`` at FF in both modes) and
       flat timing (run record ECO: corrected-error limit); moot in release
       2.0
   * - C4
     - About 51 new flops on the nearest ``ctl_clk`` leaves would slow the
       port registers' clock against the port-skew bound and the crossing.
     - serious
     - New leaf buffers fed from the branch above, four in the end because
       two broke the clock slew limit, and ``at_limit`` on a delay buffer
       below one of them; released leaves keep their loads.
     - release 1.2 only: sign-off ``clocks`` and ``slack``, the record's leaf
       arrivals; moot in release 2.0, whose tree is built with these flops
   * - C5
     - No top cell can stand over a hardened partition; the free rows near
       ``u_ctl_port`` are channel rows, the most crowded at global route.
     - minor
     - Each new cell goes into the channel square of least cost (distance
       and density, at most 60%), with fill removed there; the compare lands
       in the empty channel between P1 and P2.
     - sign-off ``placement`` and ``routing``; the record's congestion
       figures
   * - C6
     - A resynthesized cone sweeps released gates, and removing them breaks
       the frozen placement.
     - minor
     - No released gate is removed: the changed registers keep their cones
       and take the new case at their D pins.
     - release 1.2 only: the ECO's sign-off ``frozen`` (no released cell
       moved or removed); moot in release 2.0
   * - C7
     - The released bench expects SLVERR at ``0x028`` and ``IRQ_ENABLE`` to
       read ``0x1`` after an all-ones write; the model lists ``0x028`` as
       unmapped.
     - minor
     - The bench and model change those checks, as patches in release 1.2
       and in the sources from release 2.0 on.
     - ``test=axi +then=corr_limit``, the model's own tests
   * - C8
     - Lowering the limit below the present count sets the bit before
       software clears the count.
     - minor
     - The Interface document tells software to clear the count first.
     - ``test=axi +then=corr_limit`` (a limit written at or below the count)

Review of the 1.2 GHz speed grade
---------------------------------

Release 2.0 closes the function of release 1.2 at 833 ps, with a new
implementation of both levels, the corrected-error limit in the RTL and
islands of spare cells (Specification, sections Corrected-error limit,
Threshold voltage and Spare cells). The plan of that change and its limits
were reviewed in the same way before any work.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A spare flop's clock pin is tied and off the tree, so the timer's
       unclocked-register check, on which the placement and tree stages
       stop, lists it, and so does the flat timing check's walk of register
       clock pins. A spare scan flop off the chains would fail the scan
       stitch and the floorplan check's scan coverage.
     - serious
     - Spare flops are non-scan flops, placed after stitching. Our own checks
       leave the spares out by instance name (``spare_``), with the reason
       beside the rule; the sign-off command needs no entry.
     - the flow's unclocked-register stop and the flat timing check, each
       seen to fail on a spare flop outside the name rule (``make
       spares-selftest``); ``make check-scan-shift`` through every chain
   * - S2
     - About 1% of each level's cells have tied inputs and open outputs,
       against the rule that every cell serves the function.
     - serious
     - Kept, because the product's later changes are planned as metal-only,
       which needs spares in the base layers. They are counted apart, every
       size figure is given without them, and they never count toward a size
       target.
     - the size rows of the README, with and without spares; the spare
       inventory (``scripts/spare_inventory.py``, Integration notes, section
       Spare cells and metal-only changes)
   * - S3
     - The slack needs were taken from release 1.1, not from the function
       that release 2.0 carries. Release 1.2's path from the count to
       ``at_limit`` took 777 ps of data with a clock 28 ps late from the ECO.
       At 833 ps it has about 685 ps, so rebuilt as it stands it misses by
       about 90 ps.
     - serious
     - Needs restated from release 1.2; a budget of about 685 ps for that
       path, with the compare placed beside the count or moved into the core
       domain; the path read first at every placement.
     - the path-group report at each placement (``scripts/path_groups.tcl``,
       run record 1.2 GHz speed grade); sign-off slack at SS in ``func``
   * - S4
     - At 1.2 GHz the 256x128's Liberty draws 2 x 1.345 pJ x 1.2 GHz +
       0.13 mW = 3.36 mW, more than the specification's 3 mW, and the
       partition's ``VDD`` drop rises from 0.38% to about 0.41% from the
       frequency alone, against its 0.5%.
     - minor
     - Stated in the specification; the partition's grid strengthened where
       the IR map needs it; LVT and SLVT swaps by slack only.
     - sign-off ``power`` and ``ir`` of the partition; the IR map in the run
       record 1.2 GHz speed grade
   * - S5
     - The plan named configurations with a ``_1200`` suffix, while the
       locked limits kept the level names.
     - minor
     - The level and configuration names stay; the locked limits and design
       files of both levels give the new periods.
     - sign-off ``lock`` check

Review of first-failure capture and of the frozen extract
---------------------------------------------------------

Release 2.1 makes ``ECC_LAST_FAIL`` hold the first uncorrectable detection
since the count was last cleared, as a metal-only change on the spare cells
of release 2.0.1 (Specification, section First-failure capture). Release
2.0.1 is release 2.0's layout, held against an extract of release 1.2's
floorplan. Both plans were reviewed in the same way before any work.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The count (through ``uncorr_sum``) and the index (through
       ``low_valid`` and its key) take a detection at the same edge. With a
       rule that looks at the old valid bit, word X arriving at the clear's
       edge is kept by the count, which reads 1, but not by the register,
       which reads invalid, and the next failure is reported as the first.
       A word W one edge earlier would be kept by the register and dropped
       by the count.
     - serious
     - The valid bit's next state is "detection, or valid and no clear", and
       the index loads on "detection, and not valid or clear".
     - the patched bench's clear sweep across a detection, with the
       register valid and not valid before; the model's rule and its tests
   * - M2
     - The clear's own path, from ``u_ctl_port``'s ``uncorr_count_clear``
       on ``ctl_clk`` through ``request_edge[3]`` to the valid bit and the
       index on ``clk``, is a changed crossing path of one core cycle less
       47 ps. x1 spares about 50 um away could miss it.
     - serious
     - The clear's path read first; the island nearest the clear's driver
       and the register; the long nets driven from the island's INVx2 and
       BUFx2.
     - ``make eco-paths`` (slack through every changed net at SS and FF in
       both modes, on the release and on the ECO); the ECO's sign-off
       timing and the flat timing check
   * - M3
     - Every gate input of an island is tied to one ``TIELOx1`` net. If its
       wiring is held, its stubs stay on the freed pins and short the new
       signals to the tie.
     - serious
     - The island's tie net is a changed net: its wiring is removed and it
       is routed again with the freed pins gone.
     - sign-off ``routing`` and ``lvs``; the ECO's list of rerouted nets;
       the spare inventory's tie rule
   * - M4
     - Letting M5 change while ``frozen.layers`` holds it fails under
       ``--release``, and a ``tool:`` row for the extract would block the
       partition's release in 2.0.1 and every later release.
     - minor
     - The held layers are decided before the run that is signed off, and
       never include a layer that the ECO changes. The extract became
       release 1.2's floorplan view, tried with ``--only frozen`` before any
       release was built.
     - the frozen check of both levels in release 2.0.1; the ECO's frozen
       items
   * - M5
     - Our own checks that skip spares by name fail or mislead once a spare
       is used: the spare inventory's tie rule fails any spare net that
       reaches a non-spare cell, and the floorplan check's utilization and
       the added-cell classes drop every ``spare_`` cell.
     - minor
     - Used and unused spares are told apart by their connections in every
       own check, and used spares count as logic.
     - the spare inventory, floorplan check and added-cell report on the
       ECO'd top, each seen to fail once on a bad input

Review of power recovery
------------------------

Release 3.0 is a new implementation of both levels with the function of
release 2.1, which draws less power at idle, at a quarter of line rate and
at full load (Specification, sections Clock tree and Power and IR drop). It
gates each SRAM's clock by its bank's chip enable, keeps the forwarding
history in a ring of gated slots and gates more register groups. The plan of
that change was reviewed in the same way before any work. The reviewer also
doubted that the full-load target can be reached, since the SRAMs are busy in
almost every slot of the traffic window, but could not show a failing case.
The run record Release 3.0 gives the measured figure.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The init sweep writes one word a cycle, with no read slot and no
       write-back. An SRAM gate enabled by read-slot issues and write-backs
       would clock none of the sweep's writes, or every other one, so words
       would survive a core reset, and power-up garbage would raise
       uncorrectable errors and ``irq``.
     - serious
     - The gate's enable is the bank's registered ``ram_ce``, which covers
       issues, write-backs and every write of the sweep, and is valid in the
       cycle that the SRAM samples.
     - ``test=reset_core`` and ``test=reset_sweep`` from random starts, on
       the RTL (sign-off ``bench``) and on the synthesized and final
       netlists (sign-off ``gatesim``)
   * - P2
     - The SRAM model served the testbench's backdoor loads on its clock
       pin's falling edge, and the testbench loads only while every bank is
       idle, when a gated SRAM has no edge. The loads of ``test=wrap`` and
       the flipped words of two more runs would never be taken.
     - serious
     - The model and its backdoor package take a load as soon as it is
       posted, and nothing else in them changes. The testbench stays as it
       is.
     - the testbench's 12 runs on the RTL, on both netlists and as the
       mutant baseline, with the changed model
   * - P3
     - The top charges a hardened partition the power of its own sign-off
       run, which is the full load. The top's idle and quarter figures would
       then count each partition at full load, whatever the partitions do,
       in release 2.1 and release 3.0 alike.
     - serious
     - Each load is measured at both levels, and the top's run for a load
       charges each partition the partition's figure at that load by
       ``power.macro_mw``, with the reason, for the baseline as well.
     - the table by level and load for releases 2.1 and 3.0, with what each
       run charged (run records Power baseline of release 2.1 and Release
       3.0)
   * - P4
     - A history gated by the merging operation's valid stands still on an
       empty slot. Operation A updates counter X, the next read slot of the
       bank is empty, and B reads X four cycles after A. B's select was
       worked out for a history that moves at the empty slot, so it takes
       the entry before A, and A's update is lost, or another counter's
       count is written back. In the ring the same rule fails with two
       empty slots between.
     - serious
     - The history moves at a merge slot in which an operation is merging or
       any entry is valid.
     - the power bench's ``test=history_gap`` on the RTL and on the final
       netlist, seen to fail on a ring that moves only with an operation
       merging; the testbench's ``test=hazard``
   * - P5
     - An ICG in series delays the SRAM's clock, and each SRAM input pin
       then needs about one more hold buffer. Left to the tree builder, which
       once brought the bare SRAM pins late at FF, the gates would cost
       enough buffers to take the partition's utilization past 54%.
     - minor
     - The gate stands where the macro's clock buffer stood, off the net
       while the tree is built, and is then fed three levels above the
       nearest register leaf, one more than the buffer, because the gate is
       slower.
     - hold buffers by class against release 2.1 (in the partition 2,191,
       1,454 of them at the SRAM inputs, against 3,476 and 2,637) and the
       partition's utilization (53.3%), in the run record Release 3.0
   * - P6
     - The 1 mW of each register file is the IR rule's charge and not the
       Liberty's. It adds a constant 5 mW to every load, a large share of
       an idle budget.
     - minor
     - The idle and quarter figures are also given without that charge, and
       each run says what it charged.
     - the idle and quarter figures without the register files' charge
       (run records Power baseline of release 2.1 and Release 3.0)

Review of the rectangular derivative
------------------------------------

Release 3.1 adds a rectangular top for the router's second chip, with the
L's RTL, partition and synthesized netlist and a floorplan of its own
(Specification, section Rectangular derivative). The plan of that top and
its limits were reviewed in the same way before any work. The reviewer
checked and found sound the height and the widest column against the area
bound, the channel widths, the west pins and the empty north and east edges,
one partition run serving both tops, and the reach of the partitions' supply
grid into the mirrored row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 28 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Under the L's bump rule the column, at most 34.128 um wide, holds one
       ``VDD`` bump column (pads at x = 17 to 33 um) and no ``VSS`` one. The
       nearest ``VSS`` pads (x = 42 to 58 um) stand over the west
       partitions. Register files at the column's west side (x = 1 to 12 um),
       where the plan had them, send their ``VSS`` current 30 to 41 um east
       on M8. The L's worst file read 2.49% on ``VDD`` from 25 um sideways of
       its bump, so about 3% on ``VSS`` is likely, against the top's 2.5%.
     - serious
     - The register files stand in the column's east strip (x = 24.768 to
       33.128 um) with their pins facing west, each centred on a ``VSS`` bump
       row. The mesh pitch is set from the IR map of the first trial in the
       full-load window before the tree (the placed database routed with
       unbuffered clock nets, since the sign-off's ``ir`` check needs routed
       nets): 1.33% on ``VDD`` and 1.79% on ``VSS``, so the L's pitches, 8.64
       um on M8 and 6.0 um on M9, stay. The derivative's bump sources are written by the same rule to a
       file of its own.
     - the sign-off's ``ir`` check of the derivative in the full-load window
       (run ``rect-record``: 1.87% on ``VSS`` and 1.38% on ``VDD``, both worst
       at the supply pin of ``g_macro[2]``),
       with its IR map in the run record Release 3.1; the macro power check
       on the derivative's run; the L's bump check, unchanged
   * - R2
     - The plan judged the column's south edge too short and sent the AXI
       pins to the foot of a channel. About 120 nets (AXI, ``irq``,
       ``scan_mode``, the top's chain ends) would then run about 450 um
       through the west end of the middle channel, which already carries
       about 370 partition nets (about 300 at the L's busiest place). Under
       the L's pin rule on M5 and M7 the 118 pins need only about 13 um of
       the 34 um edge.
     - minor
     - The AXI pins, ``irq``, ``scan_mode`` and the top's chains stand on the
       south edge under the column. Only the partitions' chains and
       ``scan_en`` stand at the foot of the vertical channel between the
       lower partitions.
     - the derivative's floorplan check (pins by edge); the global-route
       congestion map at the first global route; the AXI port paths at SS
       (run ``rect-record``, flat timing check: +284.6 ps in and +246.7 ps
       out, against +149.5 and +229.8 ps in the L)
   * - R3
     - The plan counted on pins facing each other across the middle channel
       to share wires. They are different nets: each partition has its own
       relay (``u_relay0`` to ``u_relay3``) driving its own lane and credit
       nets, so a span of 42.5 um holds 370 different pins and two relays of
       about 80 flops, twice the L's density, and no lane wire serves both
       rows.
     - minor
     - The claimed relief is dropped, both relays are budgeted in each span,
       and pin access there is read at the first placement.
     - congestion and pin access at the first placement; the sign-off's
       ``routing`` check
   * - R4
     - A mirrored origin can't keep every track. With the upper row at
       y = 195.480 um the M4 tracks line up but the M6 tracks are 0.040 um
       off, and no y fixes both.
     - minor
     - The partition's signal pins are on M5, which keeps its x under the
       mirror, so origins with x on the 0.432 um grid keep them on track.
       The supply vias onto the partitions' M6 pins need no track.
     - the sign-off's ``routing``, ``drc`` and ``lvs`` checks on the
       derivative; the floorplan check of the partition origins
