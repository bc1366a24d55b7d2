Release 1.2
===========

Release 1.2 is commit ``659f90d``. It is release 1.1 with the corrected-error
limit interrupt added as a functional ECO on the routed top (run record ECO:
corrected-error limit). The RTL, bench, model, scripts, outline, pins and
limits of release 1.1 are unchanged; the ECO's patches are in
``eco/corr_limit``, its layout stage is ``flow/eco_corr_limit.tcl``, and its
sign-off configuration is ``signoff/ambleside_acct_corr_limit.toml``.

It was built and signed off by one command in a clean checkout of that
commit, with an empty build folder::

    git clone <repository> release && cd release
    ln -s <empty folder> build
    make release

``make release`` runs ``make signoff`` with ``SIGNOFF_FLAGS=--release`` and
then ``make handoff``. ``make signoff`` rebuilds both levels of release 1.1,
applies the ECO to the top, signs off the partition and the top with the
ECO, proves the three synthesized netlists (partition, top of release 1.1,
and the resynthesized top of the patched RTL) equal to their RTL, and runs
the audit and the project's own checks on the partition and the ECO'd top.
The run took 47 minutes 2 seconds on 15 cores (run ``release-1.2``). It
ended::

    SIGNOFF PASS acct_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ambleside_acct-corr_limit: 31 passed; not applicable: antenna, rebuilt, faults
    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 4
    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 9
    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 9
    audit: PASS
    audit: PASS
    SCAN SHIFT PASS: 35 chains
    XCHECK PASS: 49 outputs
    OUTLINE PASS: 9 items
    signoff: every level and check passed
    handoff: build/handoff/acct_partition and build/handoff/ambleside_acct, each with its MANIFEST.txt
    release: both levels signed off with the release bars, hand-off collected

=================================== ==========================
step                                time
=================================== ==========================
cell list, synthesis and layout     1 min 49 s
of both levels of release 1.1
ECO: resynthesis, patch, layout,    1 min 59 s
GDS
sign-off of the partition           10 min 21 s
sign-off of the top with the ECO    22 min 55 s
bump sources, equivalence proofs,   1 min 12 s
audit, own checks
hand-off of both levels             8 min 46 s
=================================== ==========================

With ``--release`` the record check compared every recorded figure with
``runs/signoff.csv`` and passed at both levels. The final DEFs are the same,
byte for byte, as those of the runs that wrote the recorded figures: the
partition's as ``signoff-part-4`` and release 1.1, the top of release 1.1
(the ECO's start) as ``signoff-top-5``, and the ECO'd top as ``eco-3``.

Checks that did not apply
-------------------------

=============== =============== ===============================================
check           level           reason in the report
=============== =============== ===============================================
frozen          partition       the configuration freezes nothing
antenna         both            the kit has no antenna rules
rebuilt         both            no ``[[rebuilt]]`` view is listed
levels          partition       no macro is a hardened block with a GDS and no
                                netlist (the partition holds only SRAMs)
faults          both            no ``[[fault]]`` is listed for this run
=============== =============== ===============================================

At the top with the ECO, ``frozen`` applied and passed against the top's
final DEF of release 1.1 (ports, pins, pin order, outline and placement
unchanged), ``goals`` held the ECO's own goals (798 cells added, none
moved, 2,243 nets rerouted), and ``levels`` passed on the partition's report
of the same run.

Figures
-------

=============================== ======================= =======================
figure                          release 1.1             release 1.2
=============================== ======================= =======================
setup at SS, partition and top  +53.1 ps, +58.8 ps      +53.1 ps, +11.6 ps
hold at FF, partition and top   +5.5 ps, +11.7 ps       +5.5 ps, +11.7 ps
flat timing, setup and hold     +43.0 ps, +8.7 ps       +2.8 ps, +8.7 ps
IR drop VDD, partition and top  0.38%, 1.56%            0.38%, 1.56%
IR drop VSS, partition and top  0.30%, 0.88%            0.30%, 0.88%
power, partition                16.82 mW                16.82 mW
power, block                    79.55 mW                79.65 mW
power of the top's own cells    4.42 mW                 4.52 mW
(block less macros)
clock latency of the top        451.8 ps                466.4 ps
port-register skew, top         25.7 ps                 42.5 ps (``at_limit``
                                                        in ``shift``)
SLVT share, partition and top   1.8%, 7.1%              1.8%, 7.0%
synthesized cells, top          14,394                  14,608 (patched RTL)
placed cells (no taps or fill)  27,207 and 23,382       27,207 and 24,180
block placed cells              132,210                 133,008
die area, partition and top     18,560 um2,             18,560 um2,
                                117,555 um2             117,555 um2 (goals met)
lines and branches covered,     99.5%, 98.8%            99.5%, 98.9%
top
mutants caught, top             29 of 30, control       29 of 30, control
                                19 of 20                18 of 20
=============================== ======================= =======================

The top's worst setup path is now the ECO's compare from the count into
``at_limit``; the released paths keep their slack. The flat timing check
reads the same path at +2.8 ps, with the layout tool's own extraction,
against the sign-off's +11.6 ps. The draw of the ECO's mutants leaves one
survivor in the patched control port (test plan, Mutants that survive).

Worst paths
-----------

From ``build/handoff/work/worst_paths.txt``, written by the hand-off's
readback sessions on the sign-off constraints and parasitics. The
partition's are those of release 1.1.

::

    ambleside_acct func SS: worst setup path
      from u_core_ctl/corr_count[5]$_SDFF_PP0_
      to   u_ctl_port/at_limit$_SDFF_PP0_
      launch clk at the register 510.0 ps, capture ctl_clk at the register 474.7 ps, data arrival 2196.1 ps
      largest stages: u_core_ctl/corr_count[5]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R) 109.4,
        u_ctl_port/eco_100/Y (XOR2x1_ASAP7_75t_R) 91.5, u_ctl_port/eco_201/Y (AO21x1_ASAP7_75t_R) 76.0
      slack 11.6 ps

The worst hold at FF is a released path (``u_core_ctl/core_ready`` scan
input, +11.7 ps), and the worst through the new logic is
``u_ctl_port/corr_limit[9]`` at +14.5 ps.

Hand-off
--------

``build/handoff/acct_partition`` holds the partition's views of release
1.1, and ``build/handoff/ambleside_acct`` the top with the ECO, each with a
``MANIFEST.txt`` that names commit ``659f90d`` and a clean tree. The top's
folder has 22 files: GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF,
an SDC for each mode and corner with the source constraints, the cell list,
the audit, the sign-off summary and the timing readback. Every hand-off SDC
gave the signed-off worst setup and hold of its mode and corner exactly, and
the other readback figures within 0.005 ps.

What was not run
----------------

The ECO's equivalence self-test (``make eco-equiv-selftest``) ran on the
same resynthesized netlist outside this run and refused the changed gate.
The kit's DRC deck ran on part of each die, as the sign-off command chooses.
The power and the IR drop rest on the sign-off's activity from a simulation
without cell delays and on the typical-only macro views, and are estimates.
The clock wires of the top were not held by the ECO (run record ECO:
corrected-error limit).
