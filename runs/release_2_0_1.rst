Release 2.0.1
=============

Release 2.0.1 is commit ``0e912ea``: release 2.0's layout, signed off with
the release bars. The only change from release 2.0 is the frozen interface.
The sign-off's frozen check reads its start as a netlist and stopped on the
extract of release 1.2's pins and outline, which held no cell. The extracts in
``signoff/frozen/`` are now release 1.2's floorplan view, written by
``scripts/frozen_extract.py`` from release 1.2's final DEFs (``make
frozen-extract``): the outline, the pins, and the macros as fixed components
(the four SRAMs of the partition; the five register files and the four
partitions of the top). ``keep`` stays ``ports``, ``pins``, ``pin_order`` and
``outline``. The project's outline check also compares each macro's master,
place and orientation with the extract, and its self-test moves ``u_part1``
by 1 um.

Before any release was built, the frozen check was run alone on release
2.0's layouts (``--only frozen``, each with its own output folder)::

    PASS  frozen       4 of 4 items passed, 34 s      (acct_partition)
    PASS  frozen       4 of 4 items passed, 36 s      (ambleside_acct)

So the first attempt served, the two ``tool:`` rows left ``signoff/pending``,
and the second attempt (release 1.2's database after pin placement as the
start) was not needed.

It was built and signed off by one command in a clean checkout, with an
empty build folder::

    git clone <repository> release && cd release
    ln -s <empty folder> build
    make release

The checkout stood beside the locked limits, so the lock check compared
them. The run took 55 minutes 17 seconds on 15 cores (run
``release-2.0.1``). It ended::

    SIGNOFF PASS acct_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ambleside_acct: 31 passed; not applicable: antenna, rebuilt, faults
    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 4
    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 9
    audit: PASS
    audit: PASS
    SCAN SHIFT PASS: 35 chains
    XCHECK PASS: 49 outputs
    OUTLINE PASS: 19 items
    spares-selftest: PASS, every check failed on a spare outside the name rule, and the inventory on the moved island
    signoff: every level and check passed
    handoff: build/handoff/acct_partition and build/handoff/ambleside_acct, each with its MANIFEST.txt
    release: both levels signed off with the release bars, hand-off collected

=================================== ==========================
step                                time
=================================== ==========================
cell list, synthesis and layout     2 min 7 s
of both levels
sign-off of the partition           11 min 35 s
sign-off of the top                 23 min 55 s
bump sources, equivalence proofs,   17 min 40 s
audit, own checks, spares
self-test and hand-off
=================================== ==========================

Verdict
-------

Both levels give ``SIGNOFF PASS`` with ``--release``, so release 2.0.1 is the
signed-off 1.2 GHz product. The frozen check passed its four items at each
level (ports, pins, pin order and outline, no change), and ``levels`` at the
top read the partition's pass. The record check held both levels to
``runs/signoff.csv`` (21 and 24 figures). The outline check passed 19 items,
two more than in release 2.0 for the macros of each level.

The final DEF, GDS and netlist of both levels are the same, byte for byte,
as those of run ``release-2.0b`` (release 2.0 at ``8f650c0``), and every
sign-off figure is the same. The extract is read only by the frozen check,
the outline check and the pin placement, which takes the pins alone, so the
layout could not change.

Checks that did not apply
-------------------------

=============== =============== ===============================================
check           level           reason in the report
=============== =============== ===============================================
antenna         both            the kit has no antenna rules
rebuilt         both            no ``[[rebuilt]]`` view is listed
levels          partition       no macro is a hardened block with a GDS and no
                                netlist
faults          both            no ``[[fault]]`` is listed for this run
=============== =============== ===============================================

Figures
-------

The figures are release 2.0's (Release 2.0, sections Figures against release
1.2 and Worst paths): setup at SS +96.4 ps in the partition, +49.2 ps at the
top and +42.4 ps flat; hold at FF +9.2, +7.8 and +9.8 ps; ``VDD`` drop
0.35% + 1.63%; block power 86.34 mW; leakage 3.51 mW at SS and 2.81 mW at
TT.
