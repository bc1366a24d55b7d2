# First global placement, timing-driven
source [file join [file dirname [info script]] setup.tcl]

load_stage pins 1
read_constraints
set_wire_values
set_routing_layers -signal [dict get $settings routing signal_layers] \
  -clock [dict get $settings routing clock_layers]
check_unconstrained global_place
check_supplies

set strip [cap_strip_density]
global_placement -timing_driven -density [dict get $settings place density]
release_strip $strip

estimate_parasitics -placement
report_stage global_place
check_macros
save_stage global_place
