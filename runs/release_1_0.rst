Release 1.0
===========

Release 1.0 is commit ``de47c60``. It was built and signed off by one command
in a clean checkout of that commit, with an empty build folder::

    git clone <repository> release && cd release
    ln -s <empty folder> build
    make release

``make release`` runs ``make signoff`` with ``SIGNOFF_FLAGS=--release`` and
then ``make handoff``. It synthesized and laid out both levels to GDS, ran the
sign-off command with its release bars on the partition and then the top, the
bump source check, the audit of both final netlists and the project's own
checks, and collected the hand-off. The run took 58 minutes 45 seconds on 15
cores (run ``release-1.0``), and ended::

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
cell list, synthesis and layout 2 min 14 s
of both levels to GDS
sign-off of the partition       13 min 0 s
sign-off of the top             29 min 13 s
bump sources, audit, own checks 1 min 25 s
hand-off of both levels         12 min 48 s
=============================== ==========================

With ``--release`` the record check compares every recorded figure with
``runs/signoff.csv`` and passed at both levels (21 and 24 items), and the
mutants count by the design's own testbench alone. The final DEFs are the
same, byte for byte, as those of the closure runs ``signoff-part-3`` and
``signoff-top-3``, and so are all the figures below.

Figures
-------

The previous sign-off is the first clean one (``signoff-clean``, commit
``fc38594``, with the frozen RTL), whose figures are those of runs
``signoff-part-2`` and ``signoff-top-2``.

=============================== ======================= =======================
figure                          previous sign-off       release 1.0
=============================== ======================= =======================
setup at SS, partition and top  +36.3 ps, +71.6 ps      +36.3 ps, +54.7 ps
hold at FF, partition and top   +7.6 ps, +10.3 ps       +7.6 ps, +11.1 ps
flat timing, setup and hold     +30.5 ps, +7.7 ps       +30.5 ps, +7.7 ps
IR drop, worse rail (VDD),      0.41%, 1.55%            0.41%, 1.56%
partition and top
power, partition and block      16.8 mW, 79.7 mW        16.8 mW, 79.6 mW
partition utilization           53.2%                   53.2%
channels                        11.664 um, 11.880 um    11.664 um, 11.880 um
SLVT share, partition and top   1.2%, 8.6%              1.2%, 9.9%
synthesized cells               21,689 and 14,275       21,689 and 14,394
placed cells (no taps or fill)  27,104 and 24,668       27,104 and 25,658
die area, partition and top     18,560 um2,             18,560 um2,
                                117,555 um2             117,555 um2 (goals met)
lines and branches covered      100%, 100%;             100%, 100%;
                                99.5%, 98.8%            99.5%, 98.8%
mutants caught, partition       28 of 30, control       30 of 30, control
                                19 of 20                19 of 20
mutants caught, top             29 of 30, control       29 of 30, control
                                19 of 20                19 of 20
=============================== ======================= =======================

The top changed by the control port's result clear (the run record Closure),
which costs 17 ps of setup at the top and adds about 1,000 placed cells. The
partition did not change, and its figures are the same. The block holds
134,074 placed standard cells (four partitions of 27,104 and the top's
25,658), 148,764 with the taps (2,096 in each partition, 6,306 at the top) and
1,752,211 with the fill, and 21 macros.

Hand-off
--------

``make handoff`` wrote, for each level, these files into
``build/handoff/LEVEL``. Each level's ``MANIFEST.txt`` gives the commit
(clean tree), the tool versions and a SHA-256 checksum of every file, and
``timing.txt`` the readback of the hand-off SDC against the sign-off. All 12
sessions of each level matched the signed-off worst setup and hold within
0.05 ps, the rounding of the sign-off report.

=============================== ============== ==============
file                            acct_partition ambleside_acct
=============================== ============== ==============
``LEVEL.gds``                   55,670,768     123,933,124
``LEVEL.lef``                   65,841         111,857
``LEVEL.v``                     5,401,755      4,391,960
``LEVEL_ss.spef``,              47,333,755     47,748,992
``LEVEL_tt.spef``,              each           each
``LEVEL_ff.spef``
``LEVEL_ss.lib``                493,991        1,245,066
``LEVEL_tt.lib``                501,671        1,246,453
``LEVEL_ff.lib``                497,680        1,247,136
``LEVEL_func_ss.sdc``           87,227         215,550
``LEVEL_func_tt.sdc``           83,547         216,048
``LEVEL_func_ff.sdc``           86,123         218,014
``LEVEL_shift_ss.sdc``          87,415         216,399
``LEVEL_shift_tt.sdc``          83,735         216,909
``LEVEL_shift_ff.sdc``          86,311         218,879
``source/LEVEL.flow.sdc``       1,858          4,029
``source/LEVEL.func.sdc``       204            306
``source/LEVEL.shift.sdc``      1,246          2,733
``approved.txt``                7,636          7,636
``audit.txt``                   138            138
``signoff.txt``                 4,083          3,975
``timing.txt``                  3,217          3,217
``MANIFEST.txt``                5,987          6,167
=============================== ============== ==============

The three SPEF files of a level are one extraction, because the kit has one
set of RC rules for all corners. The Liberty files carry an estimate mark on
their first line, since they rest on the typical-only SRAM and register-file
views. The top's LEF obstructs only the L, so the notch stays free.

What was not run
----------------

The formal proof of the core's command-error answer and the record of cells
added by the layout are not part of ``make release``. They ran on the same
RTL and layouts (``make formal-command-error``, ``make added-cells``), and
their records name their runs. The kit's DRC deck ran on part of each die,
as the sign-off command chooses, with the markers of the rule classes that
stock blocks break too left unjudged.
