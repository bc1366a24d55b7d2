# The rectangular derivative of release 3.1: the same function, partition,
# clocks, port budgets, uncertainties, IR share, routing layers, throughput
# and cell ceiling as the L top of release 3.0.1, in a rectangle of two
# partition rows with no notch, for the router's second chip.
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

# The second chip's slot: one rectangle no larger than the L's own area
# (94,011 um2), two partition rows high.
[[goal]]
figure = "die_area_um2"
max = 94000
