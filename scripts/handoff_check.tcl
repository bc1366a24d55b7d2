# Hand-off constraints of one mode and corner, read back in a fresh session

foreach name {LEVEL NETLIST LIBERTY SPEF SDC SLACKS PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_check: $name is not set"
  }
}
set sdc $::env(SDC)

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# A name that matches nothing, or units that differ from the libraries', only
# warn in the reader, so any message of it stops the session.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  error "handoff_check: read_sdc $sdc: $message"
}
if {[regexp -line {^(Warning|Error).*$} $log line]} {
  error "handoff_check: $sdc does not read cleanly: $line"
}

read_spef $::env(SPEF)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
source [file join [file dirname [info script]] handoff_slacks.tcl]
write_endpoint_slacks $::env(SLACKS)
write_worst_paths $::env(PATHS)
puts "handoff_check: $::env(SLACKS) $::env(PATHS)"
