include = ["signoff/ambleside_acct.limits.toml", "signoff/ambleside_acct.bumps.toml"]
design = "designs/ambleside_acct.json"

[files]
synth = "build/ambleside_acct/synth/netlist.v"
def = "build/ambleside_acct/final.def"
gds = "build/ambleside_acct/final.gds"

# The power, which the IR check also takes, is that of the throughput
# workload's traffic window. The SRAM clocks are gated, so only there is every
# bank busy in every slot, as the specification's IR rule assumes.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Release 2.0 keeps the ports, pins, pin order and outline of release 1.2,
# so that the router ASIC around the block needs no change.
# The start is release 1.2's floorplan view (outline, pins and the macros as
# fixed components), extracted from its final DEF by scripts/frozen_extract.py.
[frozen]
start = "signoff/frozen/ambleside_acct.def"
keep = ["ports", "pins", "pin_order", "outline"]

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
