include = ["signoff/ambleside_acct_rect.limits.toml", "signoff/ambleside_acct_rect.bumps.toml"]
name = "ambleside_acct-rect"
design = "designs/ambleside_acct.json"

# A trial reads an earlier stage's DEF: -D layout=build/ambleside_acct_rect/place
[vars]
layout = "build/ambleside_acct_rect/final"

[files]
synth = "build/ambleside_acct/synth/netlist.v"
def = "$layout.def"
gds = "$layout.gds"

# The same traffic window as the L top's: only there is every SRAM busy in
# every slot, as the specification's IR rule assumes.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# No [frozen] table: the derivative's outline, pins and macro places are its
# own, new in release 3.1, and nothing earlier holds them. The synthesized
# netlist is the L top's, since the RTL and constraints are the same.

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
