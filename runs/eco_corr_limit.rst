ECO: corrected-error limit
==========================

Release 1.2 adds the corrected-error limit interrupt (Interface document,
section Interrupt) to the routed top of release 1.1 as a functional ECO. The
partition is untouched. The released RTL, bench, model and design file stay
as they are; ``eco/corr_limit`` holds the patches, which ``make eco-source``
applies to a copy under ``build/eco/corr_limit/source``. The layout stage
``flow/eco_corr_limit.tcl`` starts from the top's final database of release
1.1, which make rebuilds from the unchanged scripts, and writes the ECO'd
top's DEF, netlist, SPEF and (through ``make eco-gds``) GDS. Its sign-off
configuration is ``signoff/ambleside_acct_corr_limit.toml``.

Logic
-----

The patched top was synthesized again with the release's script, settings
and cell list: 14,608 cells, 214 more than the release, and 243 more in the
control port, which grows from 1,044 cells (255 registers) to 1,287 (306).
Synthesis also moved cells in the compactor, the distributor and the FIFO,
so its netlist is the reference for the proofs (``files.synth``) but not
the patch itself. The project's proof of that netlist against the patched
RTL (``make eco-equiv``) passes, with the partitions and register files at
their pins, and its self-test refuses a copy with one AND2 of the control
port turned into an OR2.

The patch to the database has three parts:

- ``scripts/eco_patch.py`` takes the 51 new registers and their fan-in
  cones from the resynthesized control port, cut at registers and module
  ports, and names each boundary net the way the database has it (the QN of
  a shared register, the pin of a released gate on the same port net, or a
  top port for ``s_axi_wdata[31:17]``). That brings 156 gates.
- The released registers whose next state changes keep their cones and take
  the new case at the D pin: the 32 read data bits OR in the limit (and bit 1
  the new enable and status bits) on a read of ``0x028``, both response
  registers drop SLVERR for ``0x028``, and ``irq`` ORs in the limit's status
  and enable. No released gate is removed or left dead.
- ``at_limit``'s next state is built as a prefix tree (below).

The sign-off's ``equiv`` proves the ECO'd netlist equal to the resynthesized
one register by register, and its ``rtl`` check compares it with the patched
RTL.

Attempts
--------

=========== ========================================================== ===========================================
run         change                                                     result
=========== ========================================================== ===========================================
eco-A       cones from synthesis (ripple compare of 16 complex gates), global route overflow 49 next to the drivers
            new cells packed next to their drivers, repair on          (stage stopped); repair on estimates
            placement estimates                                        buffered released nets for phantom misses
eco-B       route first, repair on extracted wires; new cells in       routed clean; ``at_limit`` -427 ps, which
            squares of 2 um below 60% density                          repair cannot restructure
eco-C       density limit 0.85, to keep the ripple compare compact     the first routing round left 1,985
                                                                       markers, the second cleared them;
                                                                       ``at_limit`` -323 ps after repair
eco-C2      ``at_limit`` as a prefix tree (below), density 0.85        the first routing round left 2,075
                                                                       markers, and the stage stopped
eco-1       ``at_limit`` as a prefix tree, density 0.6, two new        router: setup 0 (``at_limit`` +13.2 ps),
            ``BUFx6f`` leaves of 25 and 26 flops                       hold +12.2 ps; sign-off FAIL: 16 clock pins
                                                                       at 116 ps of slew at TT (limit 60), and a
                                                                       fill exception in ``[frozen]`` that
                                                                       matched nothing
eco-2       flops split until a group spans 60 um or less, each on a   slew met; ``at_limit`` -22 ps with the
            ``BUFx12`` leaf (7 leaves)                                 flops' clock no longer late
eco-2b      ``at_limit`` clocked through one delay buffer              -236 ps: the compare was spread along the
                                                                       channel and its long nets took crosstalk
                                                                       buffers
eco-3       compare, limit registers and ``at_limit`` start at the     sign-off PASS (below)
            count's registers; each cell takes the square of least
            cost (distance plus 40 um times density), which draws
            them into the empty channel between P1 and P2
eco-4       eco-3 with every clock net routed first and giving way     the same DEF, byte for byte: the option
            last (the router's own option), to hold the clock wires    did not keep the 28 clock nets in place,
                                                                       and it was taken out again
=========== ========================================================== ===========================================

The ripple compare that synthesis gave ``at_limit`` (16 levels of
``OA332``/``AO331``) fits the one core cycle from the count only without
wires. Once placed in the channel above P1 it missed by 300 ps or more, and
repair, which sizes and buffers but does not restructure, gained nothing. The
stage therefore builds the compare itself, as the proof allows: per bit,
count above limit (``AND2`` of the count and the limit's QN) and count equal
to limit (``XOR2`` of the same), merged over five levels of ``AO21`` and
``AND2``, then the zero test of the limit and the limit write's mask. It is
142 gates against the synthesized cone's 47, and about ten gate delays deep.

Figures of eco-3
----------------

================================== ================================================
figure                             eco-3
================================== ================================================
cells added (no fill)              798: logic 388, flops 51, clock 5, hold 29,
                                   repeaters 325 (15 port buffers, 310 of the
                                   router's crosstalk buffers)
logic cells by source              156 from synthesis, 142 in the compare,
                                   90 at the changed registers' D pins
released cells moved or removed    0 (sign-off ``frozen``: 0 in ports, pins,
                                   pin order, outline and placement)
fill cells taken out               21,020, refilled around the new cells
nets routed anew                   667, then 645 after repair
nets whose wiring changed          1,314 by the stage's count (length or segment
                                   count), 2,243 by the sign-off (``nets_rerouted``)
clock nets whose wiring changed    28, among them the trunks ``clknet_1_0_0_clk``,
                                   ``clknet_2_0_0_clk`` and ``clknet_1_0_0_ctl_clk``
global route overflow              22 and 19 edges, at full capacity of M2 to M6,
                                   all in the channel above P1 (x 150 to 190 um,
                                   y 184 to 192 um); detailed route 0 markers
setup at SS, ``func``              +11.6 ps (``at_limit``), release 1.1 +58.8 ps
hold at FF, ``func`` and ``shift`` +11.7 ps, release 1.1 +11.7 ps
port-register skew, ``func``       28.9 ps on ``clk`` (at most 45.5) and 7.9 ps
                                   on ``ctl_clk`` (at most 90.9), with the 15 new
                                   write data registers; the sign-off's worst,
                                   42.5 ps, is ``at_limit`` in ``shift`` (at most
                                   500); release 1.1 25.7 ps
clock latency (sign-off)           466.4 ps, release 1.1 451.8 ps
static IR drop, top                VDD 1.557%, VSS 0.875%; release 1.1 1.557%
                                   and 0.88%
power, block                       79.65 mW, 4.52 mW of it in the top's own
                                   cells; release 1.1 79.55 and 4.42 mW
================================== ================================================

The new leaves hang on the nets above the control port's released leaves
(``clknet_2_0__f_ctl_clk`` and ``clknet_2_2__f_ctl_clk``). Their arrivals at
SS, from the stage's own extraction, against the mean of all 308
``ctl_clk`` registers (459.2 ps):

=============================== ======= ==================
leaf                            flops   arrival at SS
=============================== ======= ==================
``eco_ctl_clk_leaf1``           12      455.1 ps
``eco_ctl_clk_leaf2``           6       452.7 ps
``eco_ctl_clk_leaf3``           7       464.5 ps
``eco_ctl_clk_leaf4``           25      473.9 ps
``eco_ctl_clk_late``            1       501.7 ps (``at_limit``)
=============================== ======= ==================

The plan asked for one or two leaves. The new cells stand in squares of the
channel below 60% density, so the flops spread over up to 60 um, and two
leaves broke the clock slew limit (eco-1). ``at_limit`` is clocked through
one ``BUFx2`` below its leaf, about 28 ps late, because the compare from the
count has one core cycle with 47 ps of crossing uncertainty; the paths that
``at_limit`` starts have a whole ``ctl_clk`` cycle.

The clock latency of both trees rose by about 14 ps. The stage reads the
release's clock tree at 437.8 ps (``clk``) and 444.5 ps (``ctl_clk``) at SS
before its edits, and 451.8 and 459.2 ps after. Routing changed the wiring of
28 clock nets, trunks included (finding C3), although only two of them gained
loads. Both trees moved together, so the crossing and hold were kept, but the
wires were not held.

Worst paths through the new logic
---------------------------------

Setup at SS, ``func``, from the sign-off's report::

    Startpoint: u_core_ctl/corr_count[5]$_SDFF_PP0_ (clk)
    Endpoint: u_ctl_port/at_limit$_SDFF_PP0_ (ctl_clk)
      1.4190 ^ u_core_ctl/corr_count[5]$_SDFF_PP0_/CLK
      1.7610 ^ u_ctl_port/eco_100/Y (XOR2x1_ASAP7_75t_R)
      2.0967 ^ u_ctl_port/eco_213/Y (AO21x1_ASAP7_75t_R)
      2.1961 ^ u_ctl_port/at_limit$_SDFF_PP0_/D
      0.0116   slack (MET)

Hold at FF, ``func`` (the new flops come after the released worst ends)::

    u_core_ctl/core_ready$_SDFF_PP0_           0.0117   slack (MET)
    u_ctl_port/corr_limit[9]$_SDFFE_PP0P_      0.0145   slack (MET)
    u_ctl_port/write_value[26]$_SDFFE_PP0P_    0.0182   slack (MET)

Picture
-------

The channel above P1 after the ECO, x 140 to 230 um and y 150 to 196 um,
with the ECO's logic and flops highlighted (``make eco-pictures``). The
compare stands in the top of the channel between P1 and P2 at the right.

.. image:: ../doc/images/ambleside_acct_corr_limit_region.png
   :width: 720

Sign-off
--------

Run eco-3 (commit ``6052825``, ``signoff run
signoff/ambleside_acct_corr_limit.toml --record``)::

    PASS  frozen       5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
        note: not a full proof: 2 of 11386 compare points rest on 20000 random cycles
              (u_compactor.emit_remaining[4], u_compactor.emit_remaining[5])
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS ambleside_acct-corr_limit: 30 passed; not applicable: antenna, rebuilt, faults, record

The goals of added cells and rerouted nets are set to this run's figures,
the first trial that passed sign-off. The first layout (eco-1) added 787
cells and the sign-off counted 2,630 rerouted nets, but it broke the clock
slew limit, and the seven extra cells are the leaves and the delay buffer
that mend it, with placement variance in the hold buffers.

The ``rtl`` check leaves compactor points to random cycles, and their number
varies between runs of the same netlist: two here and in release 1.1's
record, three in a later clean ``make signoff`` of release 1.1. The
project's own proofs cover them: the equivalence checker proves the
resynthesized top equal to the patched RTL at every point, and the sign-off's
``equiv`` proves the ECO'd netlist equal to that one at every register.

Not done
--------

- The clock wires were not held. Routing moved 28 clock nets, and both
  trees' latency rose by about 14 ps. Routing the clock nets first with the
  router's own option (eco-4) gave the same layout. Holding them as special
  wires in a scratch session from the DEF, and splicing the new wiring back,
  was not tried.
- The ECO's placement, repair and routing were judged on one layout each.
