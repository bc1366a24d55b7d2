include = ["signoff/ambleside_acct.limits.toml", "signoff/ambleside_acct.bumps.toml"]
name = "ambleside_acct-first_fail"
design = "build/eco/first_fail/design.json"

[files]
synth = "build/eco/first_fail/synth/netlist.v"
def = "build/eco/first_fail/layout/final.def"
gds = "build/eco/first_fail/layout/final.gds"

# Release 2.1 is a metal-only change on the routed top of release 2.0.1: every
# cell keeps its master, place and orientation, fill and taps included, and
# the change uses spare cells. Signal wiring changes only on M1 to M4 and the
# vias between them, so M5 to M9 and every via that touches them stay.
[frozen]
start = "build/ambleside_acct/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The 18 changed nets of the first trial that passed (run eco-ff-3): the
# nine new ones, the eight released nets whose pins change and the island's
# tie net (record ECO: first-failure capture).
[[goal]]
figure = "nets_rerouted"
max = 18

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "acct_partition"
lef = "build/acct_partition/acct_partition.lef"
gds = "build/acct_partition/final.gds"
lib = { slow = "build/acct_partition/acct_partition_ss.lib", typical = "build/acct_partition/acct_partition_tt.lib", fast = "build/acct_partition/acct_partition_ff.lib" }

# Scan flops and chains are added after synthesis, so the netlists are compared
# with scan shift off, and the chain ends, which the RTL ties low, are left out.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The reset pins are asynchronous and go only into two-stage synchronizers in
# their own domains. In test mode scan_mode bypasses the synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted and released through a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "in test mode scan_mode passes the tester's reset pins past the synchronizers"

[[mode]]
name = "func"
sdc = ["constraints/ambleside_acct.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ambleside_acct.shift.sdc"]

# Scan ports carry no traffic in func (scan_en is held low by case analysis),
# and the tester uses them only at the shift clock, so they get 100 ps each way.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
