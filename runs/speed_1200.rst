1.2 GHz speed grade
===================

Release 2.0 closes release 1.2's function at 833 ps (``clk``) and 1,666 ps
(``ctl_clk``). The corrected-error limit is folded into the RTL (commit
``3701d94``), and both levels are implemented anew from synthesis to GDS with
the scripts of release 1.2, the constraints at the new periods and the
partition's port budgets derived again (commit ``dfae50f``).

Trial at 833 ps
---------------

Both levels were synthesized and placed at 833 ps (run ``speed-trial``).
``scripts/path_groups.tcl`` gives the worst setup slack of each path group
that the speed plan follows, at SS with ideal clocks and placement wires. The
909 ps column is the same report on release 1.2's placed databases with the
constraints of commit ``659f90d``. Release 1.2's top was placed without the
corrected-error limit, which its ECO added after routing, so that group has no
placed figure there (the ECO's routed top read +11.6 ps in sign-off).

================================ ================= ================= ===================================
group                            909 ps, 1.2       833 ps, trial     worst path at 833 ps
================================ ================= ================= ===================================
partition: queue gate enables    +126.3            +76.0             lane index register to a queue
                                                                     entry's clock-gate enable
partition: lane inputs           +149.1            +136.9            ``lane_valid`` to its input register
partition: forwarding loop       +102.2            +41.7             ``merge_len`` through the 64-bit
                                                                     add into ``history_bytes[1]``
partition: SRAM read             +579.1            +504.6            ``rd_out`` into ``sram_word``
partition: SRAM write            +576.0            +520.4            ``ram_addr`` into ``addr_in``
partition: outputs               +96.6             +57.0             ``sram_word`` to a scan output
top: compactor                   +57.3             +8.7              rank sum ``sum_group_total`` into
                                                                     ``emit_offset``
top: count to ``at_limit``       none placed       +218.4            ``corr_count[0]`` through the compare
top: descriptor inputs           +216.3            +179.6            ``desc_valid`` into ``ready_q``
top: ``desc_ready``              +230.5            +153.9            reset synchronizer to ``desc_ready``
top: ``clk`` to ``ctl_clk``      +409.0            +218.4            the count to ``at_limit``
top: ``ctl_clk`` to ``clk``      +290.2            +233.7            write strobes into ``set_enable``
top: to the partitions           +248.1            +159.5            relay register to ``u_part3``'s
                                                                     lane valid
top: from the partitions         +97.8             +118.7            ``u_part3``'s ``rsp_data`` into the
                                                                     core's response register
================================ ================= ================= ===================================

No group misses at 833 ps. The 76 ps of the shorter period come mostly off
the register-to-register groups (the forwarding loop lost 60 ps, the
compactor 49 ps), and the compactor's rank sum is the thinnest at +8.7 ps.
The paths from the SRAMs keep more than half the cycle.

The count-to-``at_limit`` compare, which the plan feared at about -90 ps
(Design review, finding S3), stands at +218.4 ps placed. It is now
synthesized with the control port and placed from the netlist like any other
logic, so the placer puts the compare and ``at_limit`` in the channel beside
the count's registers (``at_limit`` at x = 153 um, the count between 157 and
212 um, all at the top of the channel). In release 1.2 the ECO had to put
its new cells into the free sites left in a routed top, spread along the
channel, which cost the 777 ps of data that the review quotes. No RTL change
was needed.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The top's share stays 60% of the period, 500 ps. At placement the
partition's inputs keep +136.9 ps against it and its outputs +57.0 ps (a
scan output, which the flow times with ``scan_en`` free), and the top's side
of the same paths, timed through the partition's views, keeps +159.5 ps into
the partitions and +118.7 ps out of them. The flat check of the routed trial
gives the sum: its worst path is the ``ctl_clk`` to ``clk`` command crossing
at +26.2 ps, and no path across the boundary is among its five worst.

Full pass without spares
------------------------

The same commits were taken through the clock tree, routing, the ECO stage
and fill, and both levels were signed off (run ``speed-1``). Nothing was
changed for speed: the clock plan of release 1.2 (skew bounds of 30 ps in
the partition and 45 ps at the top, the SRAMs' clock pins on the register
tree, the partitions driven early by their own insertion) met the shorter
period as it stands, and repair swapped threshold voltage by slack only.

=============================== ================= ================= =================
figure (sign-off)               release 1.2       ``speed-1``       ``speed-4``
                                909 ps            833 ps, no spares 833 ps, final
=============================== ================= ================= =================
partition setup at SS           +53.1 ps          +65.6 ps          +70.7 ps
partition hold at FF            +5.5 ps           +3.5 ps           +7.4 ps
top setup at SS                 +11.6 ps          +41.2 ps          +26.5 ps
top hold at FF                  +11.7 ps          +11.6 ps          +12.1 ps
flat setup at SS (own check)    +2.8 ps           +26.2 ps          +17.3 ps
flat hold at FF (own check)     +8.7 ps           +7.3 ps           +8.0 ps
partition ``VDD`` drop          0.38%             0.45%             0.35%
top ``VDD`` drop                1.56%             1.60%             1.60%
partition power                 16.82 mW          18.36 mW          18.36 mW
block power                     79.65 mW          86.34 mW          86.39 mW
partition hold buffers (flow)   3,679             3,841             3,999
top hold buffers (flow)         2,644 + 29        3,101             2,570
=============================== ================= ================= =================

The sign-off verdicts of ``speed-1`` failed only on the record check, whose
figures were still those of release 1.2, and at the top on the frozen check
(a fault of the command, listed in ``signoff/pending``) and on ``levels``,
which follows the partition's verdict. Every timing, electrical, layout,
equivalence, power and IR check passed at both levels.

The partition's worst setup path is no longer the forwarding loop but a
queue entry's clock-gate enable, and the loop itself kept its one cycle at
833 ps with no RTL change. Its hold at FF, +3.5 ps, is the thinnest figure.
The SRAMs' Liberty draws more at 1.2 GHz (Design review, finding S4), and
the partition's ``VDD`` drop rose from 0.38% to 0.45%, within its 0.5% share
with no change to the grid. The worst drop sits in the strip between the two
rows of SRAMs, where the east and west banks' logic meets (the IR map below).

At the top the worst path is the compactor's rank sum into
``emit_remaining`` (+41.2 ps), and the count-to-``at_limit`` compare reads
+117.4 ps in the flow after routing. The flat check reads the command
crossing from ``u_ctl_port/command_request`` into ``u_core_ctl/cmd_valid[1]``
at +26.2 ps, where the sign-off of the top reads +43.3 ps on the same path,
17.1 ps apart. On the compactor's worst path the two read +35.0 and
+41.2 ps, 6.2 ps apart. The flat check extracts with the layout tool's own
rules, and its figures are the lower ones.

Spare cells
-----------

The spares stage (commit ``1a040c7``) puts 6 islands into the partition and
14 into the top after scan stitching (Specification, section Spare cells).
The first sign-off with spares (run ``spares-1``) stopped in every check that
reads the final netlist::

    ERROR rtl  ... final.v:124427: ERROR: Cannot add cell `\spare_0_tie_0' because
    a signal with the same name was already created

Each tie cell had given its net its own name, which a Verilog netlist can't
hold, and the same nets then showed no parasitics. The tie nets now carry a
name of their own (commit ``2f851e8``).

The next pass (run ``speed-2``) passed every check of the partition but one::

    FAIL  ir   1 of 2 items passed, 617 s
          fail drop/VDD: 0.62586 % (at most 0.5), 4.38 mV at clkbuf_leaf_15_clk (30.834, 84.51)

The spares moved the placement a little, and the tree builder then put ten
leaf buffers, about 0.1 mW of clock power between them, on 6 um of the one VDD
rail at y = 84.51 um, between the M5 straps at x = 27.49 and 32.89 um. The
sign-off's current table gives 84 and 54 uA through those two straps' via
stacks, far above any other stretch of rail, and the voltages along the rail
split the 4.38 mV into about 2.3 mV at the via stack and 2 mV along the
rail. The trial's map (``speed-1``) had the same kind of spot at the same
edge of the strip, at 3.12 mV, so this was a weakness of the tree's
placement rather than of the spares. Halving the M5 strap pitch would have
halved the rail's stretches, but the new straps would have crossed the
frozen pins on the north edge.

The fix is in the clock tree stage (commit ``8f99c2e``): after the tree is
built, each stretch of VDD rail between two M5 straps keeps one clock
buffer, and the others move two rows at a time, up or down, to the nearest
stretch that has none (53 buffers moved in the partition). The SRAMs' own
clock buffers stay on their straps. The partition alone, rebuilt with the
fix and signed off for power and IR (run ``speed-2b``), read 0.377% (2.64 mV,
at an SRAM's clock buffer in the top row), with the power unchanged at
18.35 mW.

.. image:: images/acct_partition_ir_speed1.png
   :width: 102

.. image:: images/acct_partition_ir_speed2.png
   :width: 102

.. image:: images/acct_partition_ir_speed2b.png
   :width: 102

The three maps give the partition's worst ``VDD`` drop in each 2 um bin
(``scripts/ir_map.py``), blue for none and red for the worst bin of each run,
for ``speed-1`` (3.12 mV), ``speed-2`` (4.38 mV) and ``speed-2b`` (2.64 mV).
The SRAMs are black. North is up.

Pins held to release 1.2
------------------------

The next full pass (run ``speed-3``, commit ``67786b7``) gave ``SIGNOFF
OPEN`` at both levels, with only the frozen check open (a fault of the
command, listed in ``signoff/pending``) and, at the top, ``levels``, which
follows the partition's verdict. The project's outline check, which stands in
for the frozen check, failed::

    FAIL outline acct_partition:frozen pins: 174 of 185 signal pins differ: clk (was M5 32.160
         183.516 32.184 183.600, is M5 30.048 183.516 30.072 183.600); ...
    FAIL outline ambleside_acct:frozen pins: 266 of 447 signal pins differ: ...

The pin placer puts each pin within its region where the netlist draws it,
and the netlist of release 2.0 is not release 1.2's, so the pins moved
within their stretches of edge, and at the top some changed layer. The pin
stage now draws every signal pin of both levels from the extract of release
1.2 (``signoff/frozen/``), with its layer and exact shape, and fails on a
port that has none (commit ``fc12424``). A rebuild of both levels passed the
outline check (17 items), and the partition's flow setup slack after routing
rose from +32 to +59 ps, because release 1.2's pin order suits the partition's
own placement better than the placer's new one.

Final pass
----------

The last pass (run ``speed-4``, commit ``fc12424``) took both levels to GDS
with the spares, the spread clock buffers and release 1.2's pins, and signed
them off with the figures recorded (``--record``). Both gave ``SIGNOFF
OPEN``, with the frozen check as the only open item and, at the top, the
``levels`` check that follows the partition's verdict. Every own check
passed: flat timing at all three corners in both modes, the scan shift
through all 35 chains, the four-state check (49 outputs), the outline with
release 1.2's pins (17 items), the spare inventory of both levels, the
leakage report and the self-test of the checks that leave the spares out.
The table above gives its figures in the last column. The release run at
the commit that records them (run ``release-2.0``) rebuilt the same layouts
(Release 2.0 record). A later pass, ``hold-final``, replaced them with
layouts that carry 523 fewer hold buffers in each partition and 1,138 fewer
at the top, with more setup and hold margin at sign-off (run record Hold
repair without padding), and the release was built again from it (run
``release-2.0b``).

.. image:: images/acct_partition_ir_speed4.png
   :width: 102

The partition's final ``VDD`` map (2.41 mV, 0.345%, at the top row beside
an SRAM's clock buffer). Its ``VSS`` drop is 0.32%.

Worst paths and the two readings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat check extracts with the layout tool's rules and times the whole
block at once, so its figures differ from each level's sign-off. For the
worst paths of ``speed-4`` at SS in ``func``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - path
     - sign-off
     - flat check
   * - partition: ``selected_bytes[0]`` through the 64-bit add into
       ``history_bytes[1][61]``
     - +70.7 ps
     - not among the worst
   * - top: ``sum_group_total[1]`` into ``emit_offset[297]`` (the compactor)
     - +26.5 ps
     - +17.3 ps
   * - top: ``corr_count[2]`` into ``at_limit``
     - +81.6 ps
     - +84.3 ps
   * - partitions' ``rsp_data`` into the core's response register
     - through the views
     - +81.8 ps

The flat check reads the compactor 9.2 ps below the top's sign-off, and the
count-to-``at_limit`` compare 2.7 ps above it. Its worst path across the
partitions' pins is the response data out of ``u_part0`` at +81.8 ps, and
the worst into them is a scan input at +125.9 ps (+137.1 ps on data, the
injection address), so both sides of the 500 ps budgets keep a margin. Hold across the boundary is +53.3 ps at FF.

Threshold voltage by stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's stage reports give the SLVT share of the level's cells after
each stage of ``speed-4``, and the audit gives both shares of the final
netlists. Repair swaps by slack only: synthesis maps to RVT and LVT, and
setup repair brings in SLVT where a path needs it.

====================== ============ ============ ============ ============ ============
level                  placement    clock tree   route        final SLVT   final LVT
====================== ============ ============ ============ ============ ============
partition              2.7%         2.7%         2.6%         2.6%         5.1%
top                    4.6%         4.0%         8.3%         8.3%         13.7%
partition, hold-final  2.7%         3.9%         5.1%         5.1%         7.0%
top, hold-final        3.9%         4.2%         7.4%         7.4%         12.3%
====================== ============ ============ ============ ============ ============

The last two rows are run ``hold-final`` (run record Hold repair without
padding), which turned off the hold repair's padding, asked the partition
for 55 ps of setup margin and capped the density of the top's strip above
the partitions. The partition's 55 ps margin is paid for in SLVT at the clock
tree and route stages.

What was not run
~~~~~~~~~~~~~~~~

No attempt changed the RTL, the floorplan, the grid or the clock plan's skew
bounds. The top's own flow report reads +4.5 ps after routing, on a path from
``scan_mode`` through the reset bypass; the flow times ``scan_mode`` free,
while sign-off holds it low in ``func`` and times it at 10 ns in ``shift``,
so no sign-off mode has that path.
