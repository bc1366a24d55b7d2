include = "signoff/ambleside_acct.limits.toml"
design = "designs/ambleside_acct.json"

[files]
synth = "build/ambleside_acct/synth/netlist.v"
def = "build/ambleside_acct/place.def"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "acct_partition"
lef = "build/acct_partition/acct_partition.lef"
lib = { slow = "build/acct_partition/acct_partition_ss.lib", typical = "build/acct_partition/acct_partition_tt.lib", fast = "build/acct_partition/acct_partition_ff.lib" }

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
