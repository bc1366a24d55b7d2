# Worst setup and hold slack of every timed endpoint, for the hand-off sessions

# One line an endpoint and side: max or min, 1 for a port, slack in ns, name
proc write_endpoint_slacks {path} {
  set handle [open $path w]
  foreach side {max min} {
    set worst [dict create]
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      set slack [$end slack]
      if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 1]} {
        dict set worst $name [list [get_property $pin is_port] $slack]
      }
    }
    if {[dict size $worst] == 0} {
      error "no timed endpoint for [dict get {max setup min hold} $side]"
    }
    dict for {name values} $worst {
      lassign $values port slack
      puts $handle [format "%s\t%d\t%.6f\t%s" $side $port [expr {$slack * 1e9}] $name]
    }
  }
  close $handle
}

# Worst setup and hold path with both clock paths, and the worst of each
# direction between two clocks
proc write_worst_paths {path} {
  close [open $path w]
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set groups [list {max {} {}} {min {} {}}]
  foreach from $clocks {
    foreach to $clocks {
      if {$from ne $to} {
        lappend groups [list max $from $to] [list min $from $to]
      }
    }
  }
  foreach group $groups {
    lassign $group side from to
    set between [expr {$from eq "" ? {} : [list -from [get_clocks $from] -to [get_clocks $to]]}]
    if {[llength [find_timing_paths -path_delay $side {*}$between]] == 0} {
      continue
    }
    set handle [open $path a]
    puts $handle "worst [dict get {max setup min hold} $side] path[expr {$from eq "" ? "" : " from $from to $to"}]"
    close $handle
    report_checks -path_delay $side {*}$between -format full_clock_expanded -fields {fanout} -digits 1 >> $path
  }
}
