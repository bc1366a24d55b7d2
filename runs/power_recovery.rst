Power recovery trials
=====================

These are the trial builds of release 3.0 on the way to the record build,
from the first gated SRAM clock to the top's power grid. Each trial ran the
flow of both levels from synthesis to GDS and the sign-off command, and
release 2.1's power at the three loads was measured first (run
``power-baseline-2.1``, record Power baseline of release 2.1).

The SRAM clock gate and the feed
--------------------------------

Run ``p30-part-1`` gated each SRAM by its registered chip enable and kept
the forwarding history in a ring. The gate stood where release 2.1's macro
buffer stood, first fed two levels above the register leaf nearest the SRAM
pin, as the buffer was. The gate is slower than the buffer, and the tree
report read the SRAM edge later against the registers that drive its
inputs::

    stage cts_before_repair: ss WNS -26.4 ps, TNS -194.9 ps, ff hold -62.4 ps, utilization 51.5 %
    [INFO RSZ-0032] Inserted 3857 hold buffers.

Fed three levels up, the SRAM edge leads its input registers again, and
hold repair needs fewer buffers than release 2.1 did::

    stage cts_before_repair: ss WNS -32.2 ps, TNS -115.9 ps, ff hold -26.9 ps, utilization 51.8 %
    [INFO RSZ-0032] Inserted 2117 hold buffers.

The same run failed the sign-off's ``rtl`` check, because the history's
slot arrays, written by index from three processes, read as a memory
(``$mem_v2``), and the ``frozen`` check, because the ring's muxes made the
area estimate one placement step wider than the frozen die::

    error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    fail outline: 2 changes: core (was 0.0 0.0 101.088 183.6, is 0.0 0.0 101.952 183.6)

Each slot's fields became registers of their own generate block, and the
floorplan now takes the die from the frozen extract. Run ``p30-part-2``
then passed every check but ``record``, whose power figure moved from the
whole run of release 2.1 to the traffic window (20.18 mW against 18.37 mW).

The top's power grid
--------------------

Run ``p30-top-1`` is the top with the new register gates on release 2.1's
grid. The sign-off's power is now the traffic window, where the top draws
104.7 mW with its partitions charged, and the five FIFO register files about
2.9 mW each with their IR charge. The drop in the arm of the L exceeded the
top's share::

    fail drop/VDD: 3.0326 % (at most 2.5), 21.2 mV at u_desc_fifo/u_ram/g_macro[4].u_ram (107.572, 253.488)

The arm's nearest ``VDD`` bumps stand on the row at y = 225 um, 30 to 40
um below the register files, and the drop map rose from 2 to 6 mV over the
partitions to 12 to 21 mV in the arm. Only one ``VDD`` M5 strap crosses
each register file, so its own drop stands about 3 mV above the cells
around it. M8 and M9 straps are at the kit's maximum width of 2 um.

Run ``p30-top-2`` set both M8 and M9 straps at a 6.0 um pitch with 1.0 um
spacing, the wide-metal rule, in place of 8.64 um. The drop read 2.35%,
but the placement moved and the tree with it. The ``clk`` insertion at SS
rose from 456.5 to 502.2 ps, and the crossing from ``ctl_clk`` to ``clk``
missed setup::

    fail setup/func/SS: -0.003756 ns (at least 0), u_ctl_port/command_request$_SDFF_PP0_/QN to u_core_ctl/cmd_valid[3]$_SDFF_PP0_/D

A trial with M9 alone at 6.0 um and M8 at 8.64 um (``p30-top-3``) gave the
placement and tree of ``p30-top-1`` to the figure, and flow timing after the
ECO stage had only the flow-only path from ``scan_mode`` at -19.6 ps, as
before. The sign-off's IR script, run by hand on that layout with the power
of ``p30-top-1``, read 2.488% on ``VDD`` (17.4 mV at the same register
file) and 1.38% on ``VSS``. The register files' own drop is the remainder,
and straps of their own over the files were tried: the pin plan keeps every
pin of a layer clear of all its straps along the whole track, so the south
pins below the files' x range failed the pin stage, and that trial went no
further.

============== ========== ============== ================== ======== ====== ========== =======================
run            commit     level          reached            setup    hold   power      drop, VDD
============== ========== ============== ================== ======== ====== ========== =======================
p30-part-1     84d1382    acct_partition sign-off FAIL      \-       \-     20.34 mW   \-
p30-part-2     7a24f22    acct_partition sign-off FAIL       +85.5    +8.0   20.18 mW   passed
                                         (record only)
p30-top-1      7a24f22    ambleside_acct sign-off FAIL      +37.2    +7.5   104.72 mW  3.03%
p30-top-2      755072f    ambleside_acct sign-off FAIL      -3.8     +8.9   104.62 mW  passed (2.35% by hand)
p30-top-3      d9fd782    ambleside_acct flow to GDS, IR    \-       \-     \-         2.488% by hand
                                         by hand
============== ========== ============== ================== ======== ====== ========== =======================

Setup and hold are the sign-off's, in ps, and power is the sign-off's
power in the throughput window (the block's at the top). ``p30-top-3`` ran
in a scratch checkout of ``d9fd782`` with its own build folder, and its
sign-off is the record build's. What the register files' own straps would
have given was not measured.
