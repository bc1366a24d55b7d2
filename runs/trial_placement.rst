Trial placement
===============

Both levels were placed at full size on the designed floorplan, with scan
flops swapped in after the floorplan, chains stitched after a first global
placement, clock gates in, 5% derates, the 27 ps setup uncertainty and the
flow constraints (scan controls left free). Clocks are ideal and wires are
estimated, since the tree does not exist yet. The partition views that the
top reads were written from the placed partition, so the top's figures at
the partition pins are estimates.

Floorplan
---------

=============================== =================================================
item                            value
=============================== =================================================
partition core                  100.656 x 183.600 um (18,560 um2), 680 rows
partition utilization, placed   50.9% (53.9% planned after tree and hold buffers)
SRAM columns                    west MY at x = 0, east R0 at x = 83.936 um
top bounding box                437.616 x 267.570 um
notch                           325.296 x 72.090 um at the northeast, 20.0% of the box
channels                        11.664 um between partitions, 11.88 um above the row
upper arm                       112.32 x 72.09 um
scan chains                     6 x 903 flops (partition), 4 on clk and 1 on ctl_clk
                                (top, longest 767)
=============================== =================================================

Runs
----

**place-1.** The top missed by 203.5 ps at the scan outputs of the far
partition:

::

    scan_out[18] (output)                 427.00  630.54 -203.54 (VIOLATED)

P3's chain ends cross the block to the south pins below P0, and the flow
constraints gave the scan ports half a period each way. The chains carry no
traffic in functional mode and the tester samples them at the shift clock, so
we gave the scan ports 100 ps each way in functional mode.

**place-2.** The top then missed by 136.5 ps at the partitions' reset pins:

::

    u_part3/rst_n (acct_partition)        343.33  479.79 -136.46 (VIOLATED)
    u_part3/scan_mode (acct_partition)    350.71  449.46  -98.75 (VIOLATED)

The partition took its reset straight from the top's synchronizer, through
the test-mode bypass, and had to receive it 300 ps after the clock, because
inside the partition it also went through a scan-mode mux to every register.
The partition's own reset register is no synchronizer, so it can sit on a
chain without a bypass. We removed the partition's scan_mode port and mux,
and registered a copy of the core reset in each partition's relay stage in the
channel. The partition's reset input now takes the normal 545 ps budget.

**place-3.** The top met, and the partition missed by 46.6 ps on the scan
enable, at every scan flop (TNS -20,814 ps over about 5,400 endpoints):

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: g_bank[1].u_rmw/ram_addr[6]$_DFF_P_
                          545.0  545.0 v input external delay
                 128.4   41.3  836.1 v g_bank[1].u_rmw/ram_addr[6]$_DFF_P_/SE
                             -46.6   slack (VIOLATED)

The scan enable reaches every flop and clock gate through one tree of about
ten levels, which cannot fit in the 337 ps that a 545 ps input budget leaves.
The top brings scan_en from its own port, 100 ps after the clock, in about
200 ps, so we gave the partition's scan_en a 300 ps budget.

**place-4.** The partition met with 74.1 ps to spare, and its worst register
to register path is the byte add of the forwarding loop (42.6 ps of slack):

::

    g_bank[3].u_rmw/history_bytes[1][52]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  839.57  796.92   42.64 (MET)

The top missed by 9.8 ps (1.1% of the period) on the scan enable into the
far partition, and its worst register to register paths are in the ECC
log and the compactor:

::

    u_part3/scan_en (acct_partition)      439.54  449.30   -9.76 (VIOLATED)
    u_core_ctl/last_fail_id[11]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  839.67  817.21   22.46 (MET)
    u_compactor/emit_offset[317]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  851.71  795.55   56.16

========== ================= ============== ========== ============== =======
run        level             WNS ps         TNS ps     utilization    SLVT
========== ================= ============== ========== ============== =======
place-1    ambleside_acct    -203.5         -3,256     83.0%          3.7%
place-2    ambleside_acct    -136.5         -661       83.0%          4.0%
place-3    acct_partition    -46.6          -20,814    51.2%          3.9%
place-4    acct_partition    +74.1          0          50.9%          2.0%
place-4    ambleside_acct    -9.8           -9.8       83.0%          4.0%
========== ================= ============== ========== ============== =======

Both levels are within 5% of the 909 ps period at placement. The top's
utilization counts the partitions as macros over the L-shaped core.

Not checked in these runs: hold (no clock tree yet), routing and congestion,
and the partition views' accuracy at the top. The early sign-off passed on
the placed DEF of both levels (lock, sdc, constrained, exceptions and taps).

.. image:: ../doc/images/acct_partition.png
   :width: 180

.. image:: ../doc/images/ambleside_acct.png
   :width: 360
