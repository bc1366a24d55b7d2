# Stand-alone constraints of one level, mode and corner, written by the timer

foreach name {LEVEL MODE CORNER NETLIST LEFS LIBERTY SPEF OUT SLACKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_sdc: $name is not set"
  }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set spef $::env(SPEF)
set source_sdc constraints/$level.$mode.sdc

# routed netlist with the corner's views and parasitics, as sign-off times it
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $spef

# The mode's port budgets count from the mean clock arrival of this corner's
# tree, so the constraints are read with the tree built and clocks propagated.
set ::clock_tree_built 1
source $source_sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# The arrival query in the constraints leaves every net with a reduced model
# that the later set_load does not reach, so the parasitics are read again.
read_spef $spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
source [file join [file dirname [info script]] handoff_slacks.tcl]
write_endpoint_slacks $::env(SLACKS)

# units and title ahead of what the timer holds
set units {}
foreach {quantity option} {time -time capacitance -capacitance} {
  set suffix [sta::unit_scale_suffix $quantity]
  if {![regexp {^1([a-zA-Z]+)$} $suffix -> unit]} {
    error "handoff_sdc: no SDC unit for a $quantity scale of $suffix"
  }
  lappend units $option $unit
}
set raw $::env(OUT).raw
write_sdc -no_timestamp -digits 6 $raw
set handle [open $raw]
set body [read $handle]
close $handle
file delete $raw

set handle [open $::env(OUT) w]
puts $handle "# $level, $mode mode at $corner: $source_sdc as the timer holds it"
puts $handle "# on the routed netlist. Each port delay counts from the register clock pin"
puts $handle "# nearest the mean clock arrival at this corner, so each corner has its own file."
puts $handle "set_units $units"
puts -nonewline $handle $body
close $handle
puts "handoff_sdc: $::env(OUT)"
