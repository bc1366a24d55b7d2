Equivalence of the top
======================

The top's synthesized netlist is now proved equal to its RTL, as the
partition's synthesized and stitched netlists already were. Until now only the
sign-off command's own comparison covered it, and that comparison left two
compare points of the compactor, ``u_compactor.emit_remaining[4]`` and
``[5]``, resting on random cycles:

::

    registers  3332 of 3334 registers' next states proved equal to the RTL
    random     0 differences from the RTL in 64 random runs of 20000 cycles
    note       not a full proof: 2 of 11233 compare points rest on 20000 random cycles
               (u_compactor.emit_remaining[4], u_compactor.emit_remaining[5])

The number of points that the sign-off's ``rtl`` check leaves to random
cycles varies from run to run of the same netlist. Release 1.1's run left the
two above; a later clean ``make signoff`` of commit ``21f061d`` left three
(``u_compactor.emit_remaining[4]``, ``[5]`` and ``[6]``), and the ECO'd top
of release 1.2 two again. The proofs below do not depend on that draw: the
equivalence checker proves the synthesized top equal to the RTL at every
point, and the sign-off's ``equiv`` proves each routed netlist equal to its
synthesized one at every register. For the ECO'd top the same pair holds with
the resynthesized netlist of the patched RTL (``make eco-equiv``, run record
ECO: corrected-error limit).

What was proved
---------------

The equivalence checker compares ``build/ambleside_acct/synth/netlist.v`` with
a reference read from ``rtl/*.sv``. The four ``acct_partition`` instances are
black boxes in both, as they were in synthesis, and the five
``fakeregfile_64x64`` macros are boxes by their Liberty, so all nine are
compared at their pins. Both clocks, ``clk`` and ``ctl_clk``, are listed.
Every other input is free, ``scan_en`` and ``scan_mode`` included, since the
synthesized netlist has no scan chains yet.

Registers are not paired by name. Each power-up state of the netlist must act
as some power-up state of the RTL, and from there every output bit and every
input pin of the nine boxes must agree in every cycle. The two registers that
the sign-off left to random cycles are covered through everything that they
reach. The whole top went through in one run, so we did not split it into
units.

::

    make equiv-ambleside_acct

The sources are those of commit ``4dd6742``, with the new target and the
recipe change of this record on top. The netlist has the same checksum as the
one that the sign-off report of this build compared.

================================ ===============================================
figure                           value
================================ ===============================================
outputs compared                 72 (the sign-off's 43 and the 29 ``scan_out``)
box input pins compared          1,208
input bits                       375
points left open                 0
verdict                          equivalent
checker time                     2.7 s wall, 9.5 s CPU on 4 threads, 579 MB
make target                      4.2 s with the reference and the job
budget                           900 s
================================ ===============================================

The partition's proofs keep a budget of 1,800 s. The top's proof takes
seconds, so its budget only stops a run that hangs, and 900 s holds such a
run in ``make signoff`` to a quarter hour. A run that ends on the budget has no
verdict and fails. The checker's own lines are kept in the tools notes, under
Log excerpts.

============================== ================================ ======================
check                          proved                           left to random cycles
============================== ================================ ======================
sign-off RTL comparison        43 outputs, 3,332 of 3,334       2 registers
                               registers, 1,208 macro inputs
``make equiv-ambleside_acct``  72 outputs, 1,208 box pins       none
============================== ================================ ======================

Self-test
---------

``make equiv-selftest`` copies the netlist into ``build/equiv/selftest``,
turns the first AND2 of ``acct_compactor`` into an OR2 of the same flavor, and
runs the same proof on the copy. The target passes only if the proof fails
with a difference. It passed in 16 s:

::

    equiv-selftest: changed to OR2x2_ASAP7_75t_L _05393_
    equiv-selftest: PASS, the proof refused the changed gate as expected

The checker found the first difference at the partition pin
``u_part0.lane_index[44]``, 190 points in all, and named ``u_compactor._05393_``
as the suspect.

We also ran the target from throwaway copies of the Makefile to see that it
fails when it should. With a copy in which the gate stays an AND2, the target
failed with "the proof passed a netlist with one gate changed". With a copy
that ends in a broken line, the checker refused the netlist and the target
failed with "the proof failed for another reason". The same happened with
``TOP_EQUIV_BUDGET=1``, where the run ended without a verdict.

What was not covered
--------------------

- Scan. The top's stitched netlist, with the chains that the layout adds after
  the floorplan, is not proved against the RTL here.
- The routed netlist. The sign-off command's own equivalence check compares
  ``final.v`` with the synthesized netlist, with ``scan_en`` held low and the
  scan outputs left out. In the report of this build it proved 43 of 43
  outputs, 3,334 of 3,334 registers and 1,208 of 1,208 macro inputs.
- The partitions' insides and the register files. They are compared at their
  pins only. ``make equiv-acct_partition`` and ``make
  equiv-acct_partition-scan`` prove the partition.
- Glitches on clocks and resets. With two clocks the checker does not look for
  them, and clock-domain crossings are left to the sign-off's crossing check.
