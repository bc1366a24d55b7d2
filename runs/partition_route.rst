Partition back end and sign-off
===============================

``acct_partition`` from its placed database to GDS, and its first full
sign-off. The layout was built from the scripts of commit ``3ece68d``, and
the sign-off ran at commit ``ed128ef`` (run
``signoff-part-1``), with 6 cores.

Clock tree
----------

The SRAMs' clock pins are taken off the clock net before the tree is built,
because the tree builder would otherwise give them a macro tree of their own
and clock them apart from the registers. After the tree each gets a buffer of
its own, driven from the branch two levels above the nearest register leaf.
On the leaf itself they came 60 ps late at FF. The tree is bounded to 30 ps of
skew. After it we set ``clock_tree_built``, read the constraints again, and
repair setup at SS and hold at FF, with 50 ps of extra hold margin on the SRAM
clock pins (their inputs need about 50 ps of hold at every corner).

=================== ============ ============ ========= ======== ===========
stage               setup SS     hold FF      overflow  router   utilization
                    worst (ps)   worst (ps)             markers
=================== ============ ============ ========= ======== ===========
clock tree          +42.0        +6.8         \-        \-       52.8%
route               +30.8        +7.7         0         0        53.2%
ECO (394 nets)      +30.6        +7.7         \-        0        53.2%
finish (fill)       +30.5        +7.7         \-        0        53.2%
sign-off            +36.3        +7.6         \-        0        53.2%
=================== ============ ============ ========= ======== ===========

The routed tree reaches the 5,421 registers in 230 ps on average at SS (184 to
243 ps) and 138 ps at FF. The flow's figures come from estimated parasitics,
the sign-off's from its own extraction.

There are 3,715 hold buffers, most of them for the 50 ps SRAM margin. That is
well over the 200 um2 that the size estimate gave hold buffers, and it is the
main reason the partition's utilization rose from 50.9% at placement to 53.2%.

Sign-off
--------

The first full run (``signoff-part-0``, layout of commit ``f243011``) failed
only on the bench: the partition's bench is the top's, whose FIFO register
files had no model in the partition's configuration. With the model named,
the second run passed:

::

    PASS  slack        36 of 36 items passed, 154 s
    PASS  drc          3 of 3 items passed, 672 s
    PASS  lvs          7 of 7 items passed, 106 s
    PASS  ir           2 of 2 items passed, 783 s
    PASS  mutants      2 of 2 items passed, 784 s
    figures: ... power_mw=16.823 period_ns=0.909 setup_slack_ns=0.036294 hold_slack_ns=0.007568
    SIGNOFF PASS acct_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

================================ ======================
figure                           value
================================ ======================
placed cells (no fill or taps)   27,104
cell area                        4,199 um2
utilization                      53.2%
setup slack, SS                  +36.3 ps
hold slack, FF                   +7.6 ps
clock skew                       27 ps
clock-pin slew at TT             42.8 ps
power (bench workload)           16.8 mW, 12.4 mW of it in the SRAMs
static IR drop                   0.41% (limit 0.5%)
line and branch coverage         100%, 100%
mutants caught                   28 of 30, 19 of 20 in control logic
================================ ======================

The IR drop is an estimate, because the SRAMs' power is only what their
typical Liberty states, and the partition is fed over its own M6 supply pins
as ideal sources. The top's run adds the drop above those pins.

.. image:: images/acct_partition_congestion.png
   :width: 200

The congestion map at global route (above) is hottest in the middle strip,
where the lane bus from the north pins fans out to the four banks, and stays
below capacity everywhere (overflow 0).
