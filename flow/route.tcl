# Global route, repair on its wires, antennas and detailed route
source [file join [file dirname [info script]] setup.tcl]

load_stage cts 1
set_wire_values
set_routing_layers -signal [dict get $settings routing signal_layers] \
  -clock [dict get $settings routing clock_layers]
set route [dict get $settings route]
apply_tree_constraints

# Global route
# The top holds back only a tenth of M2 to M6. Over the middle of a partition
# the channel is nearly full, and where two supply via stacks straddle a gcell
# edge the router counts one track of overflow that detailed routing still has.
foreach {layer adjustment} [dict get $route layer_adjustments] {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::teeStringBegin
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
set global_log [utl::teeStringEnd]
set overflow [route_overflow $global_log]
write_guides $build_dir/route.guide
write_def $build_dir/global_route.def
estimate_parasitics -global_routing
report_stage global_route [list "global route overflow $overflow"]
if {$overflow > 0} {
  error "global route ends with $overflow of overflow, see $report_dir/congestion.rpt"
}

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [dict get $settings repair setup_margin_ps]
repair_timing -hold -hold_margin [dict get $settings repair hold_margin_ps] {*}[env_or HOLD_ARGS ""]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_repair

# Antennas on the global routes
set antennas [check_antennas -report_file $report_dir/antenna_global.rpt]
if {$antennas > 0} {
  repair_antennas -ratio_margin [dict get $route antenna_margin_pct]
  check_legal antenna
}

# Detailed route
detailed_route -output_drc $report_dir/route.drc.rpt -bottom_routing_layer [dict get $route bottom_layer] \
  -top_routing_layer [dict get $route top_layer] -verbose 1 {*}[env_or ROUTE_ARGS ""]
set markers [router_markers route]
set antennas [check_antennas -report_file $report_dir/antenna.rpt]

# The database is saved before extraction, which drops the router's patches.
check_legal route
save_stage route
write_def $build_dir/route.def

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage route [list "global route overflow $overflow" "router markers $markers" "antenna violations $antennas"]
report_clock_tree route
