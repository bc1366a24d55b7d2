# Flat timing of the top with its four partitions, one mode and corner a session
set mode $::env(MODE)
set corner $::env(CORNER)
set top_dir $::env(TOP_DIR)
set partition_dir $::env(PARTITION_DIR)
set report $::env(REPORT)
set kit $::env(FLOW_HOME)/platforms/asap7
set kit_corner [dict get {ss SS tt TT ff FF} $corner]
set partitions {u_part0 u_part1 u_part2 u_part3}

proc need {path} {
  if {![file readable $path]} {
    error "missing file '$path'"
  }
  return $path
}

proc state_of {dir key} {
  set handle [open [need $dir/state.txt]]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$key (.*)$" $text -> value]} {
    error "no $key in $dir/state.txt"
  }
  return $value
}

# libraries of one corner
foreach vt {R L SL} {
  foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
      OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
    read_liberty [need $kit/lib/NLDM/asap7sc7p5t_[format $group $vt $kit_corner]]
  }
}
# The SRAM views are typical only and stand in at every corner.
read_liberty [need $kit/lib/NLDM/fakeram_256x128.lib]
read_liberty [need $kit/lib/NLDM/fakeregfile_64x64.lib]

# netlists, linked flat
read_verilog [need $top_dir/netlist.v]
read_verilog [need $partition_dir/netlist.v]
link_design ambleside_acct

# parasitics
read_spef [need $top_dir/$corner.spef]
foreach instance $partitions {
  read_spef -path $instance [need $partition_dir/$corner.spef]
}

# clocks and constraints
set trees [list [state_of $top_dir clock_tree] [state_of $partition_dir clock_tree]]
set propagated [expr {[string match built* [lindex $trees 0]] && [string match built* [lindex $trees 1]]}]
set ::clock_tree_built $propagated
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/ambleside_acct.$mode.sdc"}]
source constraints/checks.tcl
read_sdc_checked [need $sdc]
# The partition constraints give its SRAMs the same 10% derate, because their
# view is typical only. The top's constraints name only the FIFO macros.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# slack
set clocks [expr {$propagated ? "propagated" : "ideal"}]
set lines {}
lappend lines "mode $mode corner $corner, constraints $sdc"
lappend lines "top [state_of $top_dir database], parasitics [state_of $top_dir parasitics], clock tree [lindex $trees 0]"
lappend lines "partition [state_of $partition_dir database], parasitics [state_of $partition_dir parasitics], clock tree [lindex $trees 1]"
lappend lines "clocks $clocks"
set basis "top parasitics [state_of $top_dir parasitics], partition parasitics [state_of $partition_dir parasitics], $clocks clocks"
if {[state_of $top_dir parasitics] eq [state_of $partition_dir parasitics]} {
  set basis "parasitics [state_of $top_dir parasitics], $clocks clocks"
}
set failed 0
foreach {side label} {max setup min hold} {
  # the timer works in seconds
  set wns [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  if {abs($wns) > 1e6} {
    set failed 1
    lappend lines "FAIL flat_timing $mode $corner $label: no timed path ($basis)"
    continue
  }
  set verdict [expr {$wns < 0 ? "FAIL" : "PASS"}]
  if {$wns < 0} {
    set failed 1
  }
  lappend lines [format "%s flat_timing %s %s %s: worst slack %.1f ps, WNS %.1f ps, TNS %.1f ps (%s)" \
    $verdict $mode $corner $label $wns [expr {min($wns, 0.0)}] $tns $basis]
}

# clocked registers
# A register whose clock pin sees no clock has no setup or hold check at all,
# which the worst slack alone would not show. In shift this also covers the
# flops behind clock gates, whose test enable is held at one.
# Spare flops are left out by name, because their clocks stay tied until a
# metal change uses them. Both levels take the prefix from the top's settings.
set handle [open [need flow/ambleside_acct.json]]
set settings_text [read $handle]
close $handle
if {![regexp {"spares":\s*\{[^\}]*"prefix":\s*"([^"]+)"} $settings_text -> spare_prefix]} {
  error "no spare prefix in flow/ambleside_acct.json"
}
set registers 0
set spares 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[regexp "(^|/)$spare_prefix" [get_full_name $pin]]} {
    incr spares
    continue
  }
  incr registers
  if {[llength [get_property $pin clocks]] == 0} {
    lappend unclocked [get_full_name $pin]
  }
}
set gated 0
foreach pin [get_fanout -from [get_pins -hierarchical */GCLK] -endpoints_only -flat] {
  if {[get_property $pin is_register_clock]} {
    incr gated
  }
}
set verdict [expr {$registers > 0 && [llength $unclocked] == 0 ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  set failed 1
}
lappend lines [format "%s flat_timing %s %s clocks: %d of %d register clock pins clocked, %d of them behind clock gates, %d spare flops left out" \
  $verdict $mode $corner [expr {$registers - [llength $unclocked]}] $registers $gated $spares]
foreach pin [lrange $unclocked 0 9] {
  lappend lines "  no clock at $pin"
}

set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 >> $report

# paths across the partitions' pins, from which their port budgets are derived
set boundary {}
foreach {label direction} {into input out_of output} {
  set pins [get_pins -of_objects [get_cells $partitions] -filter "direction == $direction"]
  foreach {side count} {max 3 min 1} {
    foreach path [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack -through $pins] {
      lappend boundary [format "boundary %s partitions %s: %.1f ps, %s -> %s" $label $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
set handle [open $report a]
puts $handle [join $boundary "\n"]
close $handle
puts [join $lines "\n"]
exit $failed
