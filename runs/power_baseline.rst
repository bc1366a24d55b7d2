Power baseline of release 2.1
=============================

Release 3.0's power targets are fractions of release 2.1's power at three
loads (Architecture, Change 4: power recovery, Targets). This record gives
those figures, measured on release 2.1's partition and ECO'd top with the
same bench, windows and settings that release 3.0 will be measured with (run
``power-baseline-2.1``). Every figure is the sign-off command's power check
at TT on the final netlist with extracted parasitics. The SRAM and register
file power comes from the kit's fakeram Liberty, so all figures are
estimates.

Each load is measured at both levels. The partition is measured through
the top's bench at ``u_part0``, and the top's run for a load charges each
of its four partitions with the partition's figure at that same load (by
``power.macro_mw.acct_partition``). The block figure at a load is the top's
run. The register files carry the specification's IR charge of 1 mW each
in every run, and the idle and quarter figures are also given without it.

Runs
----

The layouts are those of the release build of run ``release-2.1`` (``make
release`` at ``689a1a9``), kept in its build folder. The command was::

    make power-baseline BASELINE_BUILD=/var/cache/ambleside-acct/rel21-build

It runs, for each load, the partition and then the top, for example::

    signoff run signoff/power/acct_partition_idle.toml --only power -j 4 \
      -D build=$BASELINE_BUILD --out build/power/baseline-2.1/acct_partition_idle
    signoff run signoff/power/ambleside_acct_idle.toml --only power -j 4 \
      -D build=$BASELINE_BUILD -D top_layout=$BASELINE_BUILD/eco/first_fail/layout \
      -D top_synth=$BASELINE_BUILD/eco/first_fail/synth -D power_runs=build/power/baseline-2.1 \
      --out build/power/baseline-2.1/ambleside_acct_idle

Between the two, the partition's ``power_mw`` is written to
``build/power/baseline-2.1/acct_partition_idle.charge.toml``, which the
top's configuration includes. ``scripts/power_classes.py`` then splits each
run by class, and every class table added up to the run's ``power_mw``
within 0.001%.

The bench is the locked bench's ``+test=workload`` for the full load and the
power bench's ``+test=idle`` and ``+test=quarter`` for the others. Around the
level measured, the bench simulates the release 3.0 RTL of the checkout,
which keeps release 2.1's function at the ports. The six runs were made
twice, on the RTL of ``f4c340b`` and of ``12b4dac`` with later work on top,
and gave the same figures to the microwatt.

=========== ================== ============ ============ ===================
load        window (ns)        partition    block        block without the
                               (each)                    register files'
                                                         IR charge
=========== ================== ============ ============ ===================
idle        997.9 to 3,496.9   16.785 mW    75.832 mW    70.832 mW
quarter     333.2 to 2,832.2   18.264 mW    85.072 mW    80.072 mW
full        239.9 to 5,740.2   21.673 mW    111.065 mW   106.065 mW
=========== ================== ============ ============ ===================

The quarter window ran at 2.000 updates a cycle (8 set bits every fourth
cycle) and the idle window at none. The full-load figure is well above the
86.34 mW of release 2.1's sign-off, because that run averaged the whole
22.5 us bench run, reset, init sweep and drain included, and this one only
the traffic window. Power hardly falls with the load: the 16 SRAMs draw
52 mW of the block at every load, since their clocks run in every slot.

By class
--------

Each class is internal and switching power, and leakage stands apart. The
register class is the flip-flops' internal power, which is mostly the clock
pin. The switching power of their outputs counts with the logic. The clock
tree is the tree builder's buffers (``clkbuf_*``), the SRAM feed buffers
(``clkbuf_macro*``, ``clkbuf_feed_*``) and, at the top, the 16 delay buffers
that match ``ctl_clk`` to ``clk`` (``ctl_clk_delay*``).

One partition (run ``power-baseline-2.1``, mW):

=============================== ======== ======== ========
class                           idle     quarter  full
=============================== ======== ======== ========
SRAMs (4)                       12.917   12.952   12.994
register clock and data (5,453) 1.730    2.286    3.770
clock tree (284)                1.463    1.611    2.029
clock gates (94)                0.113    0.170    0.318
logic and buffers (21,291)      0.017    0.703    2.020
leakage                         0.545    0.543    0.543
total                           16.785   18.264   21.673
=============================== ======== ======== ========

The top's run, which is the block (run ``power-baseline-2.1``, mW):

=================================== ======== ======== =========
class                               idle     quarter  full
=================================== ======== ======== =========
register files (5), Liberty         0.000    0.000    9.720
register files' IR charge           5.000    5.000    5.000
partitions (4), charged             67.139   73.056   86.693
register clock and data (3,417)     1.830    3.059    4.535
clock tree (172)                    1.165    1.500    2.111
clock gates (17)                    0.016    0.037    0.130
logic and buffers (18,583)          0.000    1.742    2.198
leakage of the top's own cells      0.681    0.678    0.677
total                               75.832   85.072   111.065
=================================== ======== ======== =========

The register files draw no Liberty power at idle and at a quarter load. The
FIFO is empty there, every descriptor takes the bypass register, and the
macros' write and read clock gates stay closed.

Leakage at TT is 0.545 mW in each partition and 0.681 mW in the top's own
cells at idle, 2.861 mW for the block. At the other loads it is 2.850 and
2.848 mW.

Charges
-------

========================== =========================================================
run                        ``power.macro_mw``
========================== =========================================================
acct_partition, each load  none
ambleside_acct idle        ``acct_partition = 16.7847`` (run acct_partition_idle),
                           ``fakeregfile_64x64 = 1.0`` (the top's locked limits)
ambleside_acct quarter     ``acct_partition = 18.2640`` (run acct_partition_quarter),
                           ``fakeregfile_64x64 = 1.0``
ambleside_acct full        ``acct_partition = 21.6734`` (run acct_partition_full),
                           ``fakeregfile_64x64 = 1.0``
========================== =========================================================

The command adds a register file's charge to its Liberty power. For a
partition, the charge takes the place of the partition's own sign-off run
(its Liberty has no power), and the run's note then reads "the power of
fakeregfile_64x64, acct_partition is only what Liberty and power.macro_mw
state". The instance list shows the register files at their Liberty power
alone and the partitions at zero, so the class script takes the charges
from the configuration.

Run times on four threads, second pass:

========================== ========
run                        time
========================== ========
acct_partition idle        236 s
ambleside_acct idle        156 s
acct_partition quarter     263 s
ambleside_acct quarter     176 s
acct_partition full        306 s
ambleside_acct full        199 s
========================== ========

What was not run
----------------

- The baseline was not rebuilt from its commit. ``make power-baseline``
  without ``BASELINE_BUILD`` exports ``689a1a9`` and builds its layouts and
  the ECO on four threads, which takes about an hour, and that path was not
  exercised.
- The IR check and every other check were left out (``--only power``). The
  macro power check was run on release 2.1's own sign-off runs and passed:
  each SRAM at 3.364 mW, each register file at 1.611 mW (0.611 from
  Liberty and the 1.0 charge).
- Glitch power is left out, since the activity comes from a simulation
  without cell delays.
