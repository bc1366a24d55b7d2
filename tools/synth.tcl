# Synthesis of one level at the slow corner, with settings as name and value pairs

set settings [dict merge {blackboxes {} effort medium} [dict create {*}$argv]]
foreach name {top out sdc sources cells libs macros threads} {
  if {![dict exists $settings $name]} { error "synth.tcl: no value for $name" }
}
set out [dict get $settings out]
file mkdir $out
set_thread_count [dict get $settings threads]

# libraries, standard cells first for their units
foreach library [dict get $settings libs] { read_liberty $library }
foreach library [dict get $settings macros] { read_liberty $library }

# approved cells only
set file [open [dict get $settings cells]]
set barred [split [string trim [read $file]] "\n"]
close $file
set_dont_use -quiet $barred
# Flops map to DFFHQN, which the flow swaps for its scan twin SDFH after the
# floorplan. DFFHQx4 has no such twin, and scan flops come in only then.
set_dont_use {DFFHQx4_* SDF*}

# registers as written, stored in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set file [open [dict get $settings sources]]
set sources [split [string trim [read $file]] "\n"]
close $file
set options {}
foreach module [dict get $settings blackboxes] { lappend options -blackbox $module }
set_keep_hierarchy -all
read_rtl -top [dict get $settings top] {*}$options {*}$sources
link_design

# Clock gates are kept, also those whose enable is constant here.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} { set_dont_touch $gates }

# The reset bypass cells are kept as drawn.
set bypass [get_cells -hierarchical -filter "ref_name =~ AO22x1_ASAP7_75t_R || ref_name =~ INVx1_ASAP7_75t_R" *u_rst_sync*]
if {[llength $bypass]} { set_dont_touch $bypass }

# constraints
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

synthesize -effort [dict get $settings effort] -stages $out/stages

# reports and netlist
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_cell_usage > $out/cells_by_module.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_self_check > $out/self_check.txt
write_netlist $out/netlist.v
