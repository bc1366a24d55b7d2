First full sign-off of both levels
==================================

Both levels were taken to GDS and run through the whole sign-off command,
the partition first, since the top reads its verdict. The partition passed on
its second run and the top on its second.

Runs
----

==================== ========== ============================== ==================================
run                  commit     verdict                        failed checks
==================== ========== ============================== ==================================
signoff-part-0       f243011    FAIL                           bench, coverage, mutants, gatesim,
                                                               power, ir (no register file model),
                                                               record
signoff-part-1       ed128ef    PASS                           none
signoff-top-1        b8e9158    FAIL                           structure, crossings, lvs, drc,
                                                               ir, levels
signoff-part-2       0547a47    PASS                           none
signoff-top-2        0547a47    PASS                           none
==================== ========== ============================== ==================================

The top's first run
-------------------

::

    FAIL  structure    fail unread_input: 15 unread inputs not listed under [[allow]] ...: s_axi_wdata[17], ...
    FAIL  crossings    fail reset/rst_n: ctl_rst_n to u_ctl_port.command_clear: stage 1 of 2 ... must feed
                       one flip-flop of its own clock and nothing else ...
    FAIL  lvs          fail gds/cells: ... acct_partition is not drawn as in its library
    FAIL  ir           fail drop/VDD: 4.4386 % (at most 2.5), 31.1 mV at u_desc_fifo/u_ram/g_macro[4].u_ram
                       fail drop/VSS: 4.9974 % (at most 2.5), 35 mV at u_desc_fifo/u_ram/g_macro[4].u_ram
    FAIL  levels       fail acct_partition: ... says PASS, but changed since: rtl/acct_reset_sync.sv

- structure: no register has a writable bit above bit 16, so the write data
  bits 31 to 17 drive nothing. They are listed under ``[[allow]]`` with that
  reason.
- crossings: synthesis had built the scan-mode bypass of the reset
  synchronizers as a hazard-free mux, whose consensus term keeps the raw
  reset pin on the reset net in functional mode too. The bypass is now drawn
  as an inverter and an AO22 in the wrapper and kept as drawn.
- lvs and drc: the top's GDS held the partition as an empty cell. The layout
  reader takes relative LEF and GDS paths from the DEF's folder, so the
  partition's LEF and GDS were left out with only a warning. The stream now
  makes every path absolute and fails on a cell that stays empty.
- ir: the M8 and M9 mesh had 1.6 um straps every 21.6 um, so a 16 um bump pad
  often had no strap of its own net under it (30 source points on VDD and 20
  on VSS), and the drop peaked at the FIFO macros in the arm. The straps are
  now 2.0 um (the layers' widest) every 8.64 um, which gives 67 and 53 source
  points.
- levels: the RTL change above is part of the partition's bench, so the
  partition was run again.

============== =========================== ===========================
figure         signoff-top-1               signoff-top-2
============== =========================== ===========================
IR drop, VDD   4.44%                       1.55% (worse of the two)
IR drop, VSS   5.00%
setup, SS      +42.6 ps                    +71.6 ps
hold, FF       +10.7 ps                    +10.3 ps
power          79.6 mW                     79.7 mW
============== =========================== ===========================

Final figures
-------------

::

    SIGNOFF PASS acct_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS ambleside_acct: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================= =================== ===================
figure                    acct_partition      ambleside_acct
========================= =================== ===================
setup slack, SS           +36.3 ps            +71.6 ps
hold slack, FF            +7.6 ps             +10.3 ps
clock skew                27 ps               26 ps
clock insertion, SS       232 ps              453 ps
clock-pin slew, TT        42.8 ps             26.7 ps
placed cells              27,104              24,668 own
power, bench workload     16.8 mW             79.7 mW (partitions
                                              at their own runs')
static IR drop            0.41% (0.5%)        1.55% (2.5%)
DRC, router markers       0, 0                0, 0
line, branch coverage     100%, 100%          99.5%, 98.8%
mutants caught            28/30, 19/20        29/30, 19/20
========================= =================== ===================

The drops add to 1.95% against the 3% of the specification. The power and
drop figures rest on the typical-only SRAM and register file views and are
estimates. DRC ran on a sample of windows, as the command does for a die of
this size (42 of 209 at the partition, 238 of 1,188 at the top in the first
run), and leaves out the markers of rules that stock blocks break too.

The project's own checks passed on the same layouts: flat timing across the
levels with extracted parasitics and propagated clocks (worst setup +30.5 ps
at SS and worst hold +7.7 ps at FF, in both modes), the scan shift through all
35 chains (the 6 of the partition netlist alone, then the 29 of the top with
its four partitions, 24 of which pass through the partitions), the four-state reset check (49 outputs), the outline (partition
53.2%, channels 11.664 and 11.880 um, the top at 83.8% of the L), and the
audit of the final netlists (SLVT 1.2% in the partition and 8.6% at the top).

These runs were made on the working build folder, stage by stage. Then one
``make signoff`` ran from a clean checkout of commit ``fc38594`` with an
empty build folder (run ``signoff-clean``, 38 minutes on 15 cores, after the
CI run in the same checkout, 7 minutes). It gave the same figures, and its
``record`` check held them to ``runs/signoff.csv``:

::

    SIGNOFF PASS acct_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS ambleside_acct: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    audit: PASS
    audit: PASS
    SCAN SHIFT PASS: 35 chains
    XCHECK PASS: 49 outputs
    OUTLINE PASS: 9 items
    signoff: every level and check passed
