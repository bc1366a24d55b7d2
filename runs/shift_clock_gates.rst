Shift timing behind the clock gates
===================================

Most flops of the design sit behind a clock gate, and in mode ``shift`` the
sign-off constraints hold ``scan_en``, which is the gates' test enable, at
one. The question was whether the timer then still passes the clock through
the kit's gate (``ICGx*``), or whether it leaves the flops behind it untimed
in ``shift``, where the scan shift simulation, which has no delays, could not
see a chain hold miss either.

We counted the register clock pins and the timed endpoints in the sign-off's
timing reports of both modes (runs ``signoff-part-3`` and ``signoff-top-3``, at SS and at FF), and
the flops behind clock gates from the final netlists. The flat timing check
now counts the same at each mode and corner of the whole block, and fails if a
register clock pin sees no clock.

============================================== ============== ==============
figure                                         acct_partition ambleside_acct
============================================== ============== ==============
clock gates                                    94             17
register clock pins (flops and SRAM clocks)    5,421          3,333
flops behind a clock gate                      5,043          1,970
register clock pins clocked, ``func``          5,421          3,333
register clock pins clocked, ``shift``         5,421          3,333
setup endpoints timed, ``func``                11,480         7,479
setup endpoints timed, ``shift``               11,480         7,477
hold endpoints timed, ``func``                 11,480         7,475
hold endpoints timed, ``shift``                11,480         7,475
worst hold in ``shift`` at FF                  +7.6 ps        +11.1 ps
============================================== ============== ==============

So the gated flops are timed in ``shift``. The sign-off's timer and the
timer that runs our flat check both carry the clock through the gate with
its test enable held at one, and the number of timed endpoints is the same
in both modes. The sign-off reads the kit's sequential Liberty from copies
of its own in which the gate's falling ``CLK`` to ``GCLK`` arc has no
``when`` condition. A plain OpenSTA session on the kit's files may therefore
turn that arc off in ``shift``, which the integration notes point out for the
chip's own timing. The two setup endpoints that ``shift`` lacks at the top are
the inputs of the reset bypass cells (``u_rst_sync_core/u_bypass/A2`` and
``u_rst_sync_ctl/u_bypass/A1``), which ``scan_mode`` deselects in test mode.
They are no register endpoints.

The worst hold path in ``shift`` at FF runs between two gated flops at both
levels. In the partition it goes from ``g_bank[1].u_rmw/merge_len[9]`` to the
scan input of ``g_bank[1].u_rmw/history_bytes[1][8]``, and both clocks pass a
gate (``u_merge_gate`` and ``u_history_gate``) in the report.

::

    ^ g_bank[1].u_rmw/u_merge_gate/u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
    ^ g_bank[1].u_rmw/merge_len[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    v g_bank[1].u_rmw/history_bytes[1][8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    ^ g_bank[1].u_rmw/u_history_gate/u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
    ^ g_bank[1].u_rmw/history_bytes[1][8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The flat check in ``shift`` at FF clocks all 25,013 register clock pins of
the block, of which 22,142 sit behind clock gates, and its worst hold is
+7.7 ps. Its new count was seen to fail on constraints without
``ctl_clk``, where setup and hold still passed but 257 register clock pins
had no clock.

No constraint changed. The specification's remark that the timer passes no
edge through the gate with its test enable at one does not hold for the
timers used here, and the specification now says so. The flow still times
shift with ``scan_en`` free, so that repair sees the capture paths and the
shift paths at once.
