# Release 2.0 closes the partition at 1.2 GHz. The uncertainties, the IR
# share, the routing layers and the outline fixed at RTL freeze are those of
# the 1.1 GHz releases.
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline fixed at RTL freeze: 101.088 x 183.600 um, from the 54% utilization.
[[goal]]
figure = "die_area_um2"
min = 18550
max = 18570
