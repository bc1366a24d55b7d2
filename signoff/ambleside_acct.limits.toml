# Release 2.0 closes the block at 1.2 GHz, with the control clock divided by
# two from the core clock. The port budgets keep their values in ns, so the
# block's own share of each port path shrinks with the period. The
# uncertainties, the IR share, the routing layers, the throughput and the
# outline fixed at RTL freeze are those of the 1.1 GHz releases.
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.0

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "desc_ready"
modes = ["func"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "update_rate_per_lane"
value = "bench_updates_per_cycle / bench_compactor_width"
min = 0.99

[[goal]]
figure = "fullset_lane_cycles"
value = "bench_fullset_cycles_per_packet * bench_compactor_width"
max = 259.5

[[goal]]
figure = "bench_compactor_width"
min = 6
max = 8

# Outline fixed at RTL freeze: the L's bounding box, 439.344 x 267.570 um,
# with the 326.592 x 72.090 um notch at the northeast.
[[goal]]
figure = "die_area_um2"
min = 117500
max = 117610
