# acct_partition power at the quarter load
include = "signoff/acct_partition.limits.toml"
name = "acct_partition-power-quarter"
design = "designs/acct_partition_power.json"

# Point build at another build folder to measure an earlier release.
[vars]
build = "build"

[files]
synth = "$build/acct_partition/synth/netlist.v"
def = "$build/acct_partition/final.def"
gds = "$build/acct_partition/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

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

# The port drivers and loads are the main configuration's, so that the port
# nets switch into the same load.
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

# The power bench's quarter run, in the window that it prints
[power]
workload = "test=quarter"
from_ns = "quarter_start_ns"
to_ns = "quarter_end_ns"
