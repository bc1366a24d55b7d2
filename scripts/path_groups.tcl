# Worst setup slack of the path groups that the speed plan follows, at the
# slow corner with estimated wires, on one stage's database
source [file join [file dirname [info script]] .. flow setup.tcl]

set stage [env_or STAGE place]
load_stage $stage 1 ss
read_constraints
set_wire_values
estimate_parasitics -placement

proc pins_of {pattern pin} {
  return [get_pins -quiet -hierarchical -filter "name == $pin" $pattern]
}

proc group_slack {name args} {
  if {[catch {find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args} path]} {
    set path {}
  }
  if {[llength $path] == 0} {
    puts [format "group %-28s     none  (no such path in this database)" $name]
    return
  }
  set path [lindex $path 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "group %-28s %8.1f ps  %s -> %s" $name $slack $start $end]
}

set registers [all_registers -edge_triggered]
if {$level eq "acct_partition"} {
  group_slack queue_gate_enables -to [pins_of *u_queue* ENA]
  group_slack lane_inputs -from [get_ports {lane_* cmd_* inj_*}]
  group_slack forwarding_loop -to [concat [pins_of *u_rmw/history_bytes* D] [pins_of *u_rmw/history_packets* D] \
    [pins_of *u_rmw/selected_* D]]
  group_slack sram_read -from [get_cells -hierarchical *u_macro]
  group_slack sram_write -to [get_cells -hierarchical *u_macro]
  group_slack outputs -to [all_outputs]
  group_slack registers -from $registers -to $registers
  group_slack all
} else {
  group_slack compactor -from $registers -to [pins_of *u_compactor/* D]
  group_slack corr_count_to_at_limit -from [get_cells -quiet -hierarchical *u_core_ctl/corr_count*] \
    -to [pins_of *u_ctl_port/at_limit* D]
  group_slack descriptor_inputs -from [get_ports {desc_valid desc_bitstring* desc_si* desc_len*}]
  group_slack desc_ready -from $registers -to [get_ports desc_ready]
  group_slack clk_to_ctl_clk -from [all_registers -clock clk] -to [all_registers -clock ctl_clk]
  group_slack ctl_clk_to_clk -from [all_registers -clock ctl_clk] -to [all_registers -clock clk]
  group_slack to_partitions -from $registers -to [get_pins -of_objects [get_cells {u_part*}] -filter "direction == input"]
  group_slack from_partitions -from [get_cells {u_part*}]
  group_slack registers -from $registers -to $registers
  group_slack all
}
