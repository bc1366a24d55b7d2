Closure
=======

The frozen outline joined the sign-off limits as a goal on ``die_area_um2``
at both levels: 18,550 to 18,570 um2 for the partition and 117,500 to 117,610
um2 for the top's bounding box. With it came new tests of the counter wrap
and of the result registers after a failed command, one fix in the control
port, and records of the shift timing behind the clock gates and of the cells
that the layout adds. Both levels then passed the whole sign-off again (runs
``signoff-part-3`` and ``signoff-top-3``, written to ``runs/signoff.csv``
with ``--record``), and the project's own checks passed on the same layouts.

Result registers after a failed command
---------------------------------------

The testbench now reads all four ``RESULT`` registers after every command
that ends with error (written during a core reset, in the init sweep, cut by
a core reset) and after a ``CMD`` written while busy. Each such command
follows a read that leaves a count in ``RESULT``. On the frozen RTL two runs
failed, because the control port loaded the result copy only on a command
without error and cleared it only on ``ctl_rst_n``:

::

    ERROR 1918.0 ns reset_core: RESULT of a command written during a core reset: 0x060 reads 0x0000340a, expected 0x00000000
    ERROR 747.2 ns reset_sweep: RESULT after a core reset 0 cycles into a command: 0x060 reads 0x00003d17, expected 0x00000000

The fix (commit ``8277d8b``) clears the result copy when a ``CMD`` write
starts a command. The Interface document now says so. Only the top's control
port changed, so the top was synthesized and laid out again, and the
partition kept its layout.

Counter wrap and the high count bits
------------------------------------

The new run ``+test=wrap`` loads counter words near their wrap into the SRAM
models through a backdoor (the test plan, section Backdoor loads), then
carries byte counts through bits 40 to 63 and past 2^64 and packet counts past
2^48, by plain updates and by four updates of one counter at spacings 1 to 6
that take the forwarding path. Single flips in the high bits are corrected.
The two mutants that survived only because no run set the high byte bits are
caught now, and the partition's draw went from 28 to 30 of 30.

Sign-off
--------

=============================== ================ ================ ================ ================
figure                          signoff-part-2   signoff-part-3   signoff-top-2    signoff-top-3
=============================== ================ ================ ================ ================
verdict                         PASS             PASS             PASS             PASS
die area (goal)                 18,560 um2       18,560 um2, met  117,555 um2      117,555 um2, met
setup at SS                     +36.3 ps         +36.3 ps         +71.6 ps         +54.7 ps
hold at FF                      +7.6 ps          +7.6 ps          +10.3 ps         +11.1 ps
IR drop, VDD                    0.41%            0.41%            1.55%            1.56%
power                           16.8 mW          16.8 mW          79.7 mW          79.6 mW
synthesized cells               21,689           21,689           14,275           14,394
placed cells                    27,104           27,104           24,668           25,658
SLVT share                      1.2%             1.2%             8.6%             9.9%
lines, branches covered         100%, 100%       100%, 100%       99.5%, 98.8%     99.5%, 98.8%
mutants caught, all             28 of 30         30 of 30         29 of 30         29 of 30
mutants caught, control logic   19 of 20         19 of 20         19 of 20         19 of 20
=============================== ================ ================ ================ ================

The partition's layout is unchanged, so its timing, power and IR figures are
the same. The top's RTL grew by the clear of 112 result bits, 119 more cells
at synthesis. Its new layout has about 1,000 more placed cells, most of them
hold buffers and repeaters (run record Cells added by the layout), and 17 ps
less setup slack, still met with room. The partition runs with the top's new
RTL, since its testbench runs through the top.

::

    SIGNOFF PASS acct_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ambleside_acct: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  goals        6 of 6 items passed
          die_area_um2/min 1.1756e+05 (at least 1.175e+05)
          die_area_um2/max 1.1756e+05 (at most 1.1761e+05)

The project's own checks passed on the same layouts: flat timing (worst setup
+30.5 ps at SS, worst hold +7.7 ps at FF, in both modes, with all 25,013
register clock pins clocked), the scan shift through the partition's 6 chains
and the top's 29, the four-state reset check (49 outputs), the outline and
the audit of both final netlists, and the bump sources match the top's mesh.

Mutants that survive
--------------------

Three survivors remain, each in the test plan with its reason from these
runs:

- ``acct_bank_sched.sv``, the load condition of the command address register
  inverted (partition, control logic). A control reset does change the
  partition's ``cmd_addr``, and the reset sweep now checks that a cut
  read-and-clear touches no other counter, but at the bank the address
  changes one cycle after the register has taken it, so no run through the
  top sees the mutant.
- ``acct_core_ctl.sv``, the core's own command-error answer stuck at 0 (top,
  control logic). The run record Proof of the core's command-error answer
  shows that no sequence at the ports reaches it.
- ``acct_clock_gate.sv``, the clock of one queue entry's gate inverted (top).
  The entry loads half a cycle early with the same data, which no simulation
  without delays can see.

What was not run
----------------

The testbench's control-reset sweep was extended (commit ``5371319``) after
these two runs had started, so they ran the bench of commit ``8277d8b``. The
release run covers the final testbench.
