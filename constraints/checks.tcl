# Constraint checks for the layout stages

# Read an SDC, and stop on a name in it that matches nothing in the design.
proc read_sdc_checked {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "read_sdc $file: $message"
  }
  set unmatched [regexp -all -inline -line {^.*STA-[0-9]+.* not found.*$} $log]
  if {[llength $unmatched]} {
    error "$file names what the design lacks:\n[join $unmatched \n]"
  }
}

# Stop on an unconstrained endpoint, an unclocked register, a port without a
# delay, a combinational loop or a generated clock cut off from its master.
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup: the constraints leave timing open"
  }
}
