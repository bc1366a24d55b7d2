Release 3.2
===========

Release 3.2 corrects error injection. An injection that names one bit twice
with ``INJ_BITS[16]`` set must leave the word clean, because the two flips
cancel (Interface, section ECC errors and injection), but releases up to 3.1
inverted that bit once, so the next read counted a corrected error. The
mend is in the partition's RTL alone, so the partition was synthesized and
laid out anew, and both tops were placed and routed again against its new
views with their floorplans, pins and outlines unchanged.

.. image:: ../doc/images/acct_partition_routed.png
   :width: 200

The fault
---------

The locked bench's ``ecc`` run arms counter 3449 with ``INJ_BITS`` =
``0x0001_2D2D`` (bit 45 twice, ``[16]`` set), updates it and reads it. On
the RTL of release 3.1 it failed (``signoff run --only lock,bench``)::

    fail run/test=ecc,then=first_fail: BENCH FAIL, after: ERROR 10170.9 ns ecc:
    read of a counter whose two flips cancel of counter 3449: CMD_STATUS 0x0a,
    expected 0x02

The same run failed with the same line on the synthesized and the final
netlists of all three levels of release 3.1's RTL with the locked bench
(commit ``991fbef``, run ``inj-before``, ``signoff run --only gatesim``),
with every start state that the check draws::

    OPEN  gatesim      22 of 24 items passed, 282 s
            fail synth/test=ecc: fails from seed1, seed2, seed3, ones: BENCH FAIL ...
            fail final/test=ecc: fails from seed1, seed2, seed3, ones: BENCH FAIL ...

The check reads OPEN there because the locked pending list named the run.
After the mend every level's ``gatesim`` passed, 24 of 24 items at each
level, in the record runs and in the release.

The injection mask in ``acct_bank_rmw.sv`` set bit ``j`` when ``j`` was the
first bit OR, with flip-both set, the second bit, so a bit named twice gave
one flip. Every bank of every partition builds its mask in that module, and
no other place builds one from ``INJ_BITS``. The reference model already
XORs the two bits.

The mend
--------

The first mend replaced the OR by an XOR in each of the 128 mask bits. The
``ecc`` run and the mutants passed, but synthesis took the partition from
21,740 to 23,461 cells. The mask is now the OR of the two decoded bits, gated
off when flip-both is set and the two fields are equal, which is the same
function for one 7-bit compare in each bank:

==================================== ============ =========== ===========
partition, synthesis                 release 3.1  XOR per bit one compare
==================================== ============ =========== ===========
cells                                21,740       23,461      21,701
area                                 8,860.5 um2  9,007.6 um2 8,865.2 um2
clock missed by, synthesis estimate  8 ps         6 ps        13 ps
==================================== ============ =========== ===========

The layout with the XOR (run ``inj-xor``) passed the partition's sign-off
(setup +55.4 ps, hold +8.6 ps, 23,457 cells) and was dropped for the smaller
netlist before its tops finished.

The threshold swap's hold guard
-------------------------------

With the second netlist the partition's threshold swap stopped on its own
guard (run ``inj-cancel-1``)::

    vt_swap: 1392 cells SL to L, 0 taken back; kept: slack 66
    vt_swap: leakage at ss 0.6919 -> 0.6173 mW, setup 76.4 -> 49.8 ps, hold 10.1 -> 10.0 ps
    Error: vt_swap.tcl, 164 vt_swap: hold at ff fell from 10.082427978515625 to 9.97524642944336 ps

The specification said that hold could only grow, because registers, gates
and the tree keep their masters. The new worst hold path at FF runs from
``u_response/rsp_data[0]`` straight to the scan input of a queue entry, with
no swapped cell on it. Other loads of the flop's output had taken their LVT
twins, whose inputs load the flop less, so its output arrived earlier. The
stage now takes back swapped cells that load a net of the worst hold path,
one path at a time, until hold at FF is where it was before the swap. In the
partition that took one cell back (1,391 swapped, leakage at SS 0.692 to
0.617 mW, setup +76.4 to +49.8 ps, hold +10.1 ps), and neither top needed
it. The specification's section Threshold voltage gives the rule.

The layout
----------

The partition's flow closed at the first run of the mended stage
(``inj-record``): no setup miss, hold +10.1 ps at FF, 53.9% utilization.
Its tree came out differently, and the sign-off's skew figure grew from 35.1
to 51.0 ps. Hold repair put 3,489 buffers into the routed partition (272.2
um2), 2,278 of them at the SRAM inputs and 980 on the scan chains, against
2,191 (183 um2) and 1,454 at the SRAM inputs in release 3.1.

The cause at the SRAM inputs is the SRAM's lead over the registers that
drive its inputs. Each SRAM's gate is fed three buffer levels above the
register leaf nearest its clock pin, and the depth of the tree above that
leaf differs from one layout to the next. Over the mean clock arrival at FF
of each bank's ``ram_*`` registers, with estimated wires on the final
databases:

=========================== ======= ======= ======= =======
SRAM lead at FF             bank 0  bank 1  bank 2  bank 3
=========================== ======= ======= ======= =======
release 3.1, rebuilt        38.8 ps 31.3 ps 39.6 ps 47.4 ps
release 3.2                 22.1 ps 19.0 ps 33.0 ps 24.7 ps
=========================== ======= ======= ======= =======

An SRAM input needs its 50 ps of hold and the 58 ps margin after the SRAM's
edge, so each picosecond of lead lost is one more of buffer delay on each of
the 552 inputs. Two trials let each gate climb the tree, one level at a
time, until the lead reaches a set time (partition only, not signed off):

============================ =============== ============= ==============
partition                    hold buffers    clk at SS,    leads at FF
                                             mean, spread
============================ =============== ============= ==============
release 3.2                  3,489           240.3, 74.6   19.0 to 33.0
trial ``inj-lead``, 20 ps    3,213           249.0, 101.5  22.2 to 46.3
trial ``inj-lead-38``, 38 ps 2,569           252.7, 117.4  40.7 to 57.2
============================ =============== ============= ==============

The 38 ps trial feeds three of the four gates from one net two levels below
the root and lengthens the partition's insertion by 12.4 ps, which moves
every view that the tops are built on. Its partition draws 20.305 mW at full
load and 2.095 mW at idle (power check at TT, run outside the release),
0.06 mW less and 0.003 mW more than the release's. It was found while the
release ran and was not taken into it. The partition's power grew by 0.08
to 0.23 mW at the three loads (below), and the block's figures stay within
their targets.

The tops were placed and routed by the same steps as in release 3.1. The
L's flow ends with its known ``scan_mode`` to ``desc_ready`` path at -45.9
ps (-23.9 ps in release 3.0.1), which ``func`` does not time because it
holds ``scan_mode`` at 0. The rectangle's flow keeps +2.2 ps.

Record runs
-----------

The three record runs went side by side on the layout of ``f9536d1``, and
both tops failed the sign-off's ``levels`` check, because the partition's
own run had not yet judged its GDS when they started. For the same reason
the tops' power checks charged no partition power (23.94 and 23.64 mW), so
their ``power_mw`` rows were written again by a power-only ``--record`` run
of each top once the partition's run had passed (105.411 and 105.113 mW).
Every other check passed at all three levels.

The release
-----------

Release 3.2 is built from commit ``9b44db5`` by one ``make release`` in a
new checkout beside the locked limits, with an empty build folder (run
``release-3.2``, 112 min 8 s on 15 cores, beside other runs). The sign-off
command gave ``SIGNOFF PASS`` with the release bars for the partition, the
L top and the rectangle::

    signoff run signoff/acct_partition.toml -j 6 --release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS acct_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff run signoff/ambleside_acct.toml -j 6 --release
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ambleside_acct: 31 passed; not applicable: antenna, rebuilt, faults
    signoff run signoff/ambleside_acct_rect.toml -j 6 --release
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS ambleside_acct-rect: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own steps of ``make signoff`` passed in the same run
(``signoff: every level and check passed``): the equivalence proofs of both
synthesized netlists, the bump sources of both tops, the nine power runs
with their class tables, the macro power check and its self-test, the power
bench's six runs on the partition's netlists (12 of 12 items), the audits
of the three final netlists, flat timing and the scan shift through all 35
chains with each top, the four-state check, the L's outline with release
1.2's pins and macros, the rectangle's floorplan check, the spare
inventories, the leakage report and the self-tests of the checks. ``make
handoff`` then wrote the hand-off of each level. The three final DEFs are
byte for byte those of the record build.

Figures against release 3.1
---------------------------

Release 3.1's partition and L are release 3.0.1's (run ``release-3.0.1``),
and its rectangle is run ``release-3.1``. Sign-off figures are the
command's own at SS (setup) and FF (hold), flat figures the project's flat
timing check, insertion the flow's finish-stage mean at SS, power the power
check at TT with each partition charged its own figure.

========================================= ====================== ======================
figure                                    release 3.1            release 3.2
========================================= ====================== ======================
partition: synthesized, placed cells      21,736, 25,575         21,697, 26,944
partition: setup, hold                    +57.4 ps, +8.0 ps      +58.8 ps, +8.8 ps
partition: skew (sign-off), insertion     35.1 ps, 239.3 ps      51.0 ps, 240.3 ps
partition: hold buffers                   2,191 (183 um2)        3,489 (272 um2)
partition: power idle, quarter, full      2.011, 7.361, 20.142   2.092, 7.497, 20.367
                                          mW                     mW
partition: IR on VDD, VSS                 0.30%, 0.28%           0.30%, 0.29%
partition: SLVT, LVT share                0.4%, 13.9%            0.2%, 12.9%
L: setup, hold                            +33.4 ps, +7.5 ps      +27.0 ps, +11.2 ps
L: flat setup, hold                       +26.2 ps, +10.0 ps     +21.9 ps, +10.1 ps
L: insertion, sign-off latency, skew      421.9, 461.4, 32.1 ps  409.3, 442.3, 16.4 ps
L: hold buffers                           1,690                  1,691
L: top's IR on VDD, VSS                   2.485%, 1.41%          2.491%, 1.44%
L: block power idle, quarter, full        16.108, 40.864,        16.585, 41.550,
                                          104.452 mW             105.411 mW
L: block leakage at SS, TT                3.217, 2.755 mW        3.215, 2.754 mW
rectangle: setup, hold                    +17.4 ps, +9.2 ps      +45.3 ps, +7.9 ps
rectangle: flat setup, hold               +9.8 ps, +9.3 ps       +45.0 ps, +10.1 ps
rectangle: insertion, latency, skew       358.0, 389.9, 35.3 ps  342.7, 361.1, 48.9 ps
rectangle: hold buffers                   1,335                  1,041
rectangle: top's IR on VDD, VSS           1.38%, 1.87%           1.38%, 1.87%
rectangle: block power idle, quarter,     16.128, 40.765,        16.499, 41.406,
full                                      104.170 mW             105.113 mW
rectangle: block leakage at SS, TT        3.215, 2.755 mW        3.211, 2.753 mW
========================================= ====================== ======================

Against release 2.1 the L draws 21.9%, 48.8% and 94.9% at the three loads
and the rectangle 21.8%, 48.7% and 94.6%, under the targets of 25%, 50%
and 95%. The L's full load keeps 0.10 mW and its ``VDD`` drop 0.009% of the
top's share. The partition's growth at each load is mostly its clock tree
(1.030, 1.348 and 1.887 mW against 0.943, 1.232 and 1.715 mW), and at full
load its logic and buffers (2.263 against 2.188 mW).

What was not run, and what stays open
-------------------------------------

- The partition's hold buffers and its skew figure grew with the new tree
  (above). The 38 ps lead trial is the next step for the hold buffers, and
  it needs the partition's and both tops' sign-off again. Its effect on the
  sign-off's skew figure was not measured. Its spread of the insertion at
  SS in the flow is 117.4 ps, against 74.6 ps in the release.
- The rectangle's sign-off skew, 48.9 ps, is over the tree builder's bound
  of 45 ps, which no locked limit holds, and its port-register skew is 33.1
  ps of the check's 41.65 ps.
- The top's draw of mutants keeps the inverted compare of the injection
  bit fields (number 26), because the locked bench arms no two-bit pair in
  bank 1 of ``u_part0``. The power bench's new ``inject_pairs`` run catches
  it with the mutation applied by hand.
- The tops' record runs failed the sign-off's ``levels`` check because
  they ran beside the partition's. The release ran the levels one after
  another and passed it at both tops.
- ``inject_pairs`` ran on the partition's netlists in the release's power
  bench step, and not on the tops' netlists, because the power
  configurations of the tops are not run with ``gatesim``.
