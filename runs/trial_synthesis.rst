Trial synthesis
===============

The first synthesis of the full RTL at the SS corner (RVT and LVT cells,
approved list only, registers kept, hierarchy kept), to count cells per level
and set ``COMPACT_WIDTH``. The top is synthesized with ``acct_partition`` as a
black box, so its count is its own instances. The runs at widths 6 and 7
used throwaway copies of the package under ``build/wsweep/``.

===== ================== ================ =======================
W     top own instances  top flops        partition instances
===== ================== ================ =======================
6     13,324             3,176            not run
7     14,026             3,250            not run
8     14,415             3,324            21,693 (5,417 flops)
===== ================== ================ =======================

We keep ``COMPACT_WIDTH`` at 8, because it brings the top nearest its
estimate of 16,000 own instances. Both levels stay below their estimates (the
top by 10%, the partition by 17% before taps, tree and repair). We leave it
at that, since the estimates are estimates and no function is padded or cut.
The compactor alone took about 9,100 cells against the plan's 7,000 in a
unit synthesis, while the control port and infrastructure came in at about
2,600 against 4,500.

About a fifth of the cells are inverters. The kit's flops give only an
inverted output, and synthesis keeps every register at the polarity of the
RTL so that equivalence can pair registers, so most flops get one inverter.

The netlist audit found no cell outside the approved list at either level,
and no SLVT cell (synthesis was given none):

::

    level                   cells     SLVT   share  macros  exempt
    acct_partition          21689        0    0.0%       4       0
    ambleside_acct          14406        0    0.0%       9       0

The audit's cell count leaves out the macros, which the table's counts
include (the top's nine are its five register files and the four
partitions). The partition's synthesized netlist was proved equal to its RTL
(verdict EQUIVALENT, the four SRAMs compared at their pins).
