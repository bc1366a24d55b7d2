# Last repairs on the routed database
source [file join [file dirname [info script]] setup.tcl]

load_stage route 1
set_wire_values
set_routing_layers -signal [dict get $settings routing signal_layers] \
  -clock [dict get $settings routing clock_layers]
set route [dict get $settings route]
set rules $platform_dir/rcx_patterns.rules
apply_tree_constraints
extract_parasitics -for_timing -ext_model_file $rules
report_stage eco_before [list "limit violations [limit_violations]"]

# Cells as they stand, so that only new and resized ones move
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Hold and slew first, then what setup still misses
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin [dict get $settings repair hold_margin_ps] {*}[env_or HOLD_ARGS ""]
repair_timing -setup -setup_margin 0

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved are routed anew
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    puts "removed $name"
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets touched"

# A pin without access point (DRT-1231) can stop the router on nets that
# were not touched. The whole signal wiring is then routed again from the
# guides, which costs little at this size.
set route_args [list -output_drc $report_dir/eco.drc.rpt -bottom_routing_layer [dict get $route bottom_layer] \
  -top_routing_layer [dict get $route top_layer] -verbose 1 {*}[env_or ROUTE_ARGS ""]]
if {[dict size $touched] > 0 && [catch {detailed_route {*}$route_args} message]} {
  puts "eco: detailed route stopped ($message), routing every signal net again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}
set markers [router_markers eco]
set antennas [check_antennas -report_file $report_dir/eco.antenna.rpt]

check_legal eco
save_stage eco
write_def $build_dir/eco.def

extract_parasitics -for_timing -ext_model_file $rules
report_stage eco [list "router markers $markers" "antenna violations $antennas" \
  "limit violations [limit_violations]" "nets touched [dict size $touched]"]
report_clock_tree eco
