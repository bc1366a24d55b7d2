# Placement with design and setup repair
source [file join [file dirname [info script]] setup.tcl]

load_stage spares 1
read_constraints
set_wire_values
set_routing_layers -signal [dict get $settings routing signal_layers] \
  -clock [dict get $settings routing clock_layers]
check_unconstrained place

# One driver at the scan_en port, so that repair builds its tree
set scan_port [$block findBTerm scan_en]
insert_buffer -net [[$scan_port getNet] getName] -buffer_cell [dict get $settings scan enable_buffer] \
  -buffer_name scan_en_root -net_name scan_en_tree -location [port_buffer_place $scan_port]

set strip [cap_strip_density]
global_placement -timing_driven -incremental -density [dict get $settings place density]
release_strip $strip
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
estimate_parasitics -placement

check_legal place
check_unconstrained place
report_stage place
report_scan_enable_tree
save_stage place
write_def $build_dir/place.def
