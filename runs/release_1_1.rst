Release 1.1
===========

Release 1.1 is commit ``f7f3a8e``. It keeps the RTL, the outline, the pins
and the limits of release 1.0. It changes the clock plan of both levels (the
FIFO register files and the descriptor input registers clocked from chosen
branches, the top's chains stitched again after the tree, a shallower top
tree, the forwarding loop launched and captured from one branch, and the
SRAM clock buffers on supply straps), and it adds the equivalence proof of
the top's synthesized netlist to ``make signoff`` (run records Clock plan of
the top and Equivalence of the top).

It was built and signed off by one command in a clean checkout of that
commit, with an empty build folder::

    git clone <repository> release && cd release
    ln -s <empty folder> build
    make release

``make release`` runs ``make signoff`` with ``SIGNOFF_FLAGS=--release`` and
then ``make handoff``. Both equivalence proofs of the synthesized netlists
passed inside it (the checker's own lines are in the tools notes, under Log
excerpts). The run took 50 minutes 22 seconds on 15 cores (run
``release-1.1``). The CI run of the same commit shared the machine for its
first 7 minutes. It ended::

    SIGNOFF PASS acct_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ambleside_acct: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    audit: PASS
    audit: PASS
    SCAN SHIFT PASS: 35 chains
    XCHECK PASS: 49 outputs
    OUTLINE PASS: 9 items
    signoff: every level and check passed
    handoff: build/handoff/acct_partition and build/handoff/ambleside_acct, each with its MANIFEST.txt
    release: both levels signed off with the release bars, hand-off collected

=============================== ==========================
step                            time
=============================== ==========================
cell list, synthesis and layout 2 min 46 s
of both levels to GDS
sign-off of the partition       11 min 37 s
sign-off of the top             25 min 17 s
bump sources, equivalence       1 min 12 s
proofs, audit, own checks
hand-off of both levels         9 min 30 s
=============================== ==========================

With ``--release`` the record check compares every recorded figure with
``runs/signoff.csv`` and passed at both levels, and the mutants count by the
design's own testbench alone. The final DEFs are the same, byte for byte, as
those of runs ``signoff-part-4`` and ``signoff-top-5``, which wrote the
recorded figures.

Checks that did not apply
-------------------------

The sign-off report gives a reason for each check that it marks not
applicable:

=============== =============== ===============================================
check           level           reason in the report
=============== =============== ===============================================
frozen          both            the configuration freezes nothing (no ECO
                                configuration with a ``[frozen]`` table)
antenna         both            the kit has no antenna rules
rebuilt         both            no ``[[rebuilt]]`` view is listed
levels          partition       no macro is a hardened block with a GDS and no
                                netlist (the partition holds only SRAMs)
faults          both            no ``[[fault]]`` is listed for this run
lock            both, outside   where the locked copy of the limits and the
                this machine    testbench is not beside the checkout, the
                                check compares nothing and says so; in this
                                run it compared 17 files and passed
=============== =============== ===============================================

At the top the levels check applied and passed on the partition's report of
the same run.

Figures
-------

=============================== ======================= =======================
figure                          release 1.0             release 1.1
=============================== ======================= =======================
setup at SS, partition and top  +36.3 ps, +54.7 ps      +53.1 ps, +58.8 ps
hold at FF, partition and top   +7.6 ps, +11.1 ps       +5.5 ps, +11.7 ps
flat timing, setup and hold     +30.5 ps, +7.7 ps       +43.0 ps, +8.7 ps
IR drop VDD, partition and top  0.41%, 1.56%            0.38%, 1.56%
IR drop VSS, partition and top  0.40%, 0.81%            0.30%, 0.88%
power, partition                16.82 mW                16.82 mW
power, block                    79.65 mW                79.55 mW
power of the top's own cells    4.50 mW                 4.42 mW
(block less macros)
partition utilization           53.2%                   53.2%
channels                        11.664 um, 11.880 um    11.664 um, 11.880 um
SLVT share, partition and top   1.2%, 9.9%              1.8%, 7.1%
synthesized cells               21,689 and 14,394       21,689 and 14,394
placed cells (no taps or fill)  27,104 and 25,658       27,207 and 23,382
block placed cells              134,074                 132,210
die area, partition and top     18,560 um2,             18,560 um2,
                                117,555 um2             117,555 um2 (goals met)
lines and branches covered      100%, 100%;             100%, 100%;
                                99.5%, 98.8%            99.5%, 98.8%
mutants caught, partition       30 of 30, control       30 of 30, control
                                19 of 20                19 of 20
mutants caught, top             29 of 30, control       29 of 30, control
                                19 of 20                19 of 20
=============================== ======================= =======================

The block holds 132,210 placed standard cells (four partitions of 27,207
and the top's 23,382), 146,900 with the taps (2,096 in each partition, 6,306
at the top) and 1,756,098 with the fill, and 21 macros. The top's IR drop on
``VSS`` now peaks at the buffer that feeds the FIFO port gates, 6.13 mV.

Cells added by the layout
-------------------------

``make added-cells`` ran on the layouts of runs ``signoff-part-4`` and
``signoff-top-5``, whose final DEFs are those of this release.

=================================== ============ ============ ============ ============
kind and cause                      partition    partition    top          top
                                    1.0          1.1          1.0          1.1
=================================== ============ ============ ============ ============
hold buffers, SRAM or register-file 2,325        2,508        1,742        693
inputs
hold buffers, scan chains           888          868          656          52
hold buffers, between ``clk`` and   \-           \-           912          669
``ctl_clk``
hold buffers, from input ports      358          259          1,021        817
hold buffers, register to register  144          44           331          413
repeaters                           1,320        1,270        6,066        5,777
logic rebuilt by setup repair       1,423        1,789        128          12
clock tree                          222          221          176          201
tie cells                           \-           \-           372          372
**added**                           6,680        6,959        11,404       9,006
synthesized cells gone              -1,265       -1,441       -140         -18
**net change**                      5,415        5,518        11,264       8,988
=================================== ============ ============ ============ ============

Of the top's 5,777 repeaters, 4,065 are the router's crosstalk cures on nets
into and over the partitions (named ``load_slew``), 1,428 come from setup
repair, 214 are our port buffers and 70 repair wire length. No slew,
capacitance or fanout limit binds on those nets (run record Clock plan of the
top).

Worst paths
-----------

The hand-off's readback sessions report the worst paths of each level, mode
and corner, and ``make handoff`` condenses them into
``build/handoff/work/worst_paths.txt``. Clock arrivals are those at the
launching and capturing registers, from the clock's edge, and the largest
stages are those of the data path. The figures below were condensed again
from the same reports after the release, by the corrected condenser of the
next commit, which the release's own file had given the clock stages of
paths from input ports.

Partition, ``func``. Setup at SS, +53.1 ps, from
``u_lane_input/lane_valid_q[0]`` (clocked at 256.5 ps) to the enable of the
clock gate of ``g_bank[1].u_queue/g_entry[4]`` (clocked at 181.9 ps), with
its largest stages an ``AND3x2`` of 67.6 ps, the register's output of 66.7 ps
and an ``XNOR2x2`` of 64.4 ps. Hold at FF, +5.5 ps, from the input
``scan_in[5]`` to the scan input of ``g_bank[1].u_rmw/selected_high[7]``
(clocked at 150.4 ps against a reference register at 131.9 ps), through the
port buffer (19.0 ps) and one hold buffer (20.1 ps). The worst hold path in
``shift`` is the same path.

Partition, ``shift``. Setup at SS, +5,712 ps, from ``u_response/rsp_data[16]``
(clocked at 259.5 ps) to the output ``rsp_data[16]``, whose 4.0 ns budget
counts from the reference register at 256.4 ps, with its largest stages the
register's output (108.9 ps), the port buffer (90.9 ps) and an ``INVx1``
(56.8 ps).

Top, ``func``. Setup at SS, +58.8 ps, from
``u_compactor/sum_group_total[3]`` (474.1 ps) to
``u_compactor/emit_offset[297]`` (411.5 ps), the compactor's rank sum, with
its largest stages the register's output (60.8 ps) and two ``XOR2x2`` (58.7
and 49.6 ps). Hold at FF, +11.7 ps, from ``u_core_ctl/command_done`` (255.2
ps) to the scan input of ``u_core_ctl/core_ready`` (288.4 ps), the register's
output alone (26.8 ps).

Top, between the clocks, ``func``:

================= ====== ============================================ ===================== ========
direction         check  path                                         clock arrivals (ps)   slack
================= ====== ============================================ ===================== ========
``clk`` to        setup  ``u_core_ctl/command_done`` to               491.7 and 422.5       +163.6
``ctl_clk``       at SS  ``u_ctl_port/result_packets_copy[27]``                             ps
``ctl_clk`` to    setup  ``u_ctl_port/write_strobes[0]`` to           485.1 and 434.0       +155.4
``clk``           at SS  ``u_core_ctl/set_enable[5]``                                       ps
``clk`` to        hold   ``u_core_ctl/corr_count[27]`` to             255.0 and 280.1       +37.1 ps
``ctl_clk``       at FF  ``u_ctl_port/s_axi_rdata[27]``
``ctl_clk`` to    hold   ``u_ctl_port/command_request`` to            244.2 and 287.4       +52.9 ps
``clk``           at FF  ``u_core_ctl/request_seen[0]``
================= ====== ============================================ ===================== ========

Top, ``shift``. Setup at SS, +1,428 ps, from the input ``ctl_rst_n``
through the control reset synchronizer's bypass to the output
``s_axi_awready``, both counted from the reference register of ``ctl_clk``
at 482.6 ps, with its largest stages three ``BUFx2`` repeaters of 62.9, 56.4
and 54.3 ps. The worst hold path at FF and the worst paths between the
clocks at FF are those of ``func``.

Hand-off
--------

``make handoff`` wrote, for each level, these files into
``build/handoff/LEVEL``. Each level's ``MANIFEST.txt`` gives the commit
(clean tree), the tool versions and a SHA-256 checksum of every file, and
``timing.txt`` the readback of the hand-off SDC against the sign-off. All 12
sessions of each level matched the signed-off worst setup and hold to the
rounding of the sign-off report, and the shift sessions timed 11,543
endpoints of the partition, as the sign-off did.

=============================== ============== ==============
file                            acct_partition ambleside_acct
=============================== ============== ==============
``LEVEL.gds``                   55,732,388     122,761,982
``LEVEL.lef``                   65,557         111,857
``LEVEL.v``                     5,431,567      4,130,274
``LEVEL_ss.spef``,              47,153,448     45,699,891
``LEVEL_tt.spef``,              each           each
``LEVEL_ff.spef``
``LEVEL_ss.lib``                502,258        1,253,340
``LEVEL_tt.lib``                508,244        1,254,601
``LEVEL_ff.lib``                498,444        1,256,422
``LEVEL_func_ss.sdc``           86,123         213,086
``LEVEL_func_tt.sdc``           87,595         213,368
``LEVEL_func_ff.sdc``           87,227         218,058
``LEVEL_shift_ss.sdc``          86,311         213,919
``LEVEL_shift_tt.sdc``          87,783         214,213
``LEVEL_shift_ff.sdc``          87,415         218,931
``source/LEVEL.flow.sdc``       1,858          4,029
``source/LEVEL.func.sdc``       204            306
``source/LEVEL.shift.sdc``      1,246          2,733
``approved.txt``                7,636          7,636
``audit.txt``                   138            138
``signoff.txt``                 3,850          3,915
``timing.txt``                  3,217          3,217
``MANIFEST.txt``                6,094          6,274
=============================== ============== ==============

Targets of this release
-----------------------

=========================================== ============== ============== ========
figure                                      release 1.0    release 1.1    target
=========================================== ============== ============== ========
hold buffers, top                           4,662          2,644          at most
                                                                          2,300:
                                                                          open
repeaters, top                              6,066          5,777          fewer,
                                                                          with the
                                                                          cause: met
placed cells of the top's own               25,658         23,382         at most
                                                                          22,500:
                                                                          open
placed cells, block (21 macros)             134,074        132,210        at most
                                                                          131,000:
                                                                          open
power of the top's own cells                4.50 mW        4.42 mW        lower: met
partition's worst path, the forwarding      launched 49 ps merge clocked  balanced:
loop                                        late, +36.3 ps 8 to 13 ps     met
                                                           ahead, loop
                                                           +125 ps or
                                                           more
=========================================== ============== ============== ========

The three open figures are listed in the README with the attempts that
moved them most and what limits them. None of them is a sign-off item.

What was not run
----------------

The record of cells added by the layout and the formal proof of the core's
command-error answer are not part of ``make release``. The first ran on the
same final DEFs (above), and the second on the same RTL in its own record.
The equivalence self-test (``make equiv-selftest``) ran on the synthesized
netlist of this RTL in its record, not in this run. The kit's DRC deck ran on
part of each die, as the sign-off command chooses, with the markers of the
rule classes that stock blocks break too left unjudged. The power and the IR
drop rest on the sign-off's activity from a simulation without cell delays
and on the typical-only macro views, and are estimates.
