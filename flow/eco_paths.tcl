# Slack of the paths through an ECO's changed nets, in one mode
source [file join [file dirname [info script]] setup.tcl]

set layout [need_file [env_or ECO_DEF ""] "layout (ECO_DEF)"]
set parasitics [need_file [env_or ECO_SPEF ""] "parasitics (ECO_SPEF)"]
set nets_file [need_file [env_or ECO_NETS ""] "changed nets (ECO_NETS)"]
set out [env_or ECO_REPORT ""]
set mode [env_or ECO_MODE func]

read_technology
read_def $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
read_libraries
read_constraints
apply_tree_constraints
read_spef $parasitics

set handle [open $nets_file]
set names [split [string trim [read $handle]] "\n"]
close $handle

# worst path through a net, as slack in the constraints' unit (ps) and its two ends
proc worst_through {name delay scene} {
  set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list [format %.1f $slack] $start $end]
}

set report [open $out w]
puts $report "mode $mode, layout $layout"
puts $report [format "%-36s %10s %10s  %s" net "ss setup" "ff hold" "worst setup path"]
foreach name $names {
  if {[$block findNet $name] eq "NULL"} {
    puts $report [format "%-36s %10s %10s  %s" $name - - "not in this layout"]
    continue
  }
  lassign [worst_through $name max ss] setup start end
  lassign [worst_through $name min ff] hold
  set setup [expr {$setup eq "" ? "none" : $setup}]
  set hold [expr {$hold eq "" ? "none" : $hold}]
  puts $report [format "%-36s %10s %10s  %s" $name $setup $hold "$start -> $end"]
}

# Named paths, each as "from-pins to-pins", such as the clear's crossing
puts $report ""
puts $report [format "%-60s %10s %10s" "from -> to" "ss setup" "ff hold"]
foreach {from to} [env_or ECO_PAIRS ""] {
  set slacks {}
  foreach {delay scene} {max ss min ff} {
    set paths [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay $delay -scenes $scene \
      -group_path_count 1 -sort_by_slack]
    lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts $report [format "%-60s %10s %10s" "$from -> $to" {*}$slacks]
}
close $report
puts "eco_paths: $mode written to $out"
