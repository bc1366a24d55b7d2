# ambleside_acct_rect power (the rectangular top) at the idle load, each partition charged at that load
include = [
  "signoff/ambleside_acct_rect.limits.toml",
  "signoff/ambleside_acct_rect.bumps.toml",
  "$power_runs/acct_partition_idle.charge.toml",
]
name = "ambleside_acct-rect-power-idle"
design = "designs/ambleside_acct_power.json"

# Point these at another build of the derivative.
[vars]
build = "build"
top_layout = "build/ambleside_acct_rect"
top_synth = "build/ambleside_acct/synth"
power_runs = "build/power/release"

[files]
synth = "$top_synth/netlist.v"
def = "$top_layout/final.def"
gds = "$top_layout/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "acct_partition"
lef = "$build/acct_partition/acct_partition.lef"
gds = "$build/acct_partition/final.gds"
lib = { slow = "$build/acct_partition/acct_partition_ss.lib", typical = "$build/acct_partition/acct_partition_tt.lib", fast = "$build/acct_partition/acct_partition_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[mode]]
name = "func"
sdc = ["constraints/ambleside_acct.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ambleside_acct.shift.sdc"]

# The port drivers and loads are the main configuration's, so that the port
# nets switch into the same load.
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

# The power bench's idle run, in the window that it prints. A partition
# left to its own sign-off run would count at full load, so the included
# charge gives it its power at this load instead: power_mw of the run
# acct_partition_idle, which the power targets write there.
[power]
workload = "test=idle"
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
