include = "signoff/acct_partition.limits.toml"
design = "designs/acct_partition.json"

[files]
synth = "build/acct_partition/synth/netlist.v"
def = "build/acct_partition/final.def"
gds = "build/acct_partition/final.gds"

# The power, which the IR check also takes, is that of the throughput
# workload's traffic window. The SRAM clocks are gated, so only there is every
# bank busy in every slot, as the specification's IR rule assumes.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Release 2.0 keeps the ports, pins, pin order and outline of release 1.2,
# so that the top's placement and routing to it stay valid.
# The start is release 1.2's floorplan view (outline, pins and the macros as
# fixed components), extracted from its final DEF by scripts/frozen_extract.py.
[frozen]
start = "signoff/frozen/acct_partition.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# the register files of the top, which the bench around the partition holds
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Scan flops and chains are added after synthesis, so the netlists are compared
# with scan shift off, and the chain ends, which the RTL ties low, are left out.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[mode]]
name = "func"
sdc = ["constraints/acct_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acct_partition.shift.sdc"]

# Port budgets of the partition, derived in the specification (Margins and
# budgets): every port is registered on both sides, and the top's wiring
# gets 60% of the period (500 of 833 ps). The scan enable's tree inside needs more of it.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5


[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
