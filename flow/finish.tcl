# Fill, final checks and the hand-off files
source [file join [file dirname [info script]] setup.tcl]

load_stage vt_swap 1
set_wire_values
set_routing_layers -signal [dict get $settings routing signal_layers] \
  -clock [dict get $settings routing clock_layers]
apply_tree_constraints

# Every row filled, taps kept
filler_placement [dict get $settings finish fillers]
global_connect

# Final checks
check_legal finish
set markers [router_markers finish]
set antennas [check_antennas -report_file $report_dir/finish.antenna.rpt]
set empty [empty_sites]
if {$markers > 0 || $antennas > 0 || $empty > 0} {
  error "finish: $markers router markers, $antennas antenna violations, $empty empty sites"
}

# The database, DEF and netlist are written before extraction, which drops
# the router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [dict get $settings finish physical_cells] $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage finish [list "router markers $markers" "antenna violations $antennas" \
  "limit violations [limit_violations]" "fill cells [count_fillers]"]
report_clock_tree finish
