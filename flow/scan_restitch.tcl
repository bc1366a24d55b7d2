# Scan chains stitched again, leaf by leaf, once the clock tree stands

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# What drives a scan input: {flop INST}, or {port NAME} at the head of a
# chain. Setup repair can leave an SI behind a pair of inverters, one of them
# from synthesis, so the trace passes inverters and counts them.
proc scan_source {net} {
  set start [$net getName]
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      error "scan net $start has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_repeater $inst]} {
      set inverted [expr {$inverted ^ [string match INV* $master]}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN" && !$inverted} {
      return [list flop $inst]
    } else {
      error "scan net $start is driven from [$inst getName] ($master) through [expr {$inverted ? "an odd number of inverters" : "logic"}]"
    }
  }
}

# Chains as they stand, as a dict of scan_in port -> flops in shift order
proc trace_chains {} {
  set heads [dict create]
  set following [dict create]
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    # Spare flops stay off the chains, because their clocks stay tied until a
    # metal change uses them.
    if {[regexp -- [spare_pattern] [$inst getName]]} {
      continue
    }
    incr count
    lassign [scan_source [[$inst findITerm SI] getNet]] kind source
    if {$kind eq "port"} {
      dict set heads $source $inst
    } elseif {[dict exists $following $source]} {
      error "two scan flops follow [$source getName]"
    } else {
      dict set following $source $inst
    }
  }
  set chains [dict create]
  set seen 0
  dict for {port inst} $heads {
    set members [list $inst]
    while {[dict exists $following $inst]} {
      set inst [dict get $following $inst]
      lappend members $inst
    }
    dict set chains $port $members
    incr seen [llength $members]
  }
  if {$seen != $count} {
    error "chains from the scan_in ports hold $seen of $count scan flops"
  }
  return $chains
}

proc leaf_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc leaf_changes {members} {
  set changes 0
  foreach previous [lrange $members 0 end-1] inst [lrange $members 1 end] {
    if {[leaf_of $previous] ne [leaf_of $inst]} {
      incr changes
    }
  }
  return $changes
}

# Nearest neighbour first, from the point x y
proc walk_from {x y insts} {
  set order {}
  while {[llength $insts] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    lappend order $inst
    set insts [lreplace $insts $best $best]
    lassign [$inst getLocation] x y
  }
  return $order
}

# The chain's first and last flops stay where they are, so the paths to its
# ports and their buffers are left alone. Their leaves open and close it.
proc leaf_order {members} {
  if {[llength $members] < 3} {
    return $members
  }
  set first [lindex $members 0]
  set last [lindex $members end]

  set groups [dict create]
  foreach inst [lrange $members 1 end-1] {
    dict lappend groups [leaf_of $inst] $inst
  }

  # Along the longer side of the chain's stripe, from its first flop
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sign [expr {[lindex [$first getLocation] $axis] <= [lindex [$last getLocation] $axis] ? 1 : -1}]
  set keyed {}
  dict for {leaf insts} $groups {
    set sum 0
    foreach inst $insts {
      incr sum [lindex [$inst getLocation] $axis]
    }
    lappend keyed [list $leaf [expr {$sign * double($sum) / [llength $insts]}]]
  }
  set leaves [lmap item [lsort -real -index 1 $keyed] {lindex $item 0}]

  set head [leaf_of $first]
  set tail [leaf_of $last]
  if {$head in $leaves} {
    set leaves [linsert [lsearch -all -inline -not -exact $leaves $head] 0 $head]
  }
  if {$tail in $leaves && $tail ne $head} {
    set leaves [concat [lsearch -all -inline -not -exact $leaves $tail] [list $tail]]
  }

  set order [list $first]
  foreach leaf $leaves {
    lassign [[lindex $order end] getLocation] x y
    lappend order {*}[walk_from $x $y [dict get $groups $leaf]]
  }
  lappend order $last
  return $order
}

# A net left without loads goes, with the buffers and inverters that drove only it
proc remove_dead_buffers {net} {
  set removed 0
  while {[llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      error "scan net [$net getName] is left without loads"
    }
    set inst [$driver getInst]
    if {[$inst isDoNotTouch]} {
      error "[$inst getName] on a scan link is dont_touch"
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

proc restitch_chains {} {
  set exclude [dict get $::settings scan exclude_pattern]
  set chains [trace_chains]
  set report [open $::report_dir/scan_restitch.rpt w]

  foreach port [lsort -dictionary [dict keys $chains]] {
    set members [dict get $chains $port]
    foreach inst $members {
      if {[regexp -- $exclude [$inst getName]]} {
        error "[$inst getName] is on the chain of $port, but $exclude stays off the chains"
      }
    }
    set order [leaf_order $members]
    if {[lsort $order] ne [lsort $members]} {
      error "the new order of $port does not hold the chain's own flops"
    }

    # Rewire every link after the first flop
    set old_nets {}
    foreach inst [lrange $members 1 end] {
      set pin [$inst findITerm SI]
      lappend old_nets [$pin getNet]
      $pin disconnect
    }
    foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
      [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    }
    set removed 0
    foreach net [lsort -unique $old_nets] {
      incr removed [remove_dead_buffers $net]
    }

    set leaves [llength [lsort -unique [lmap inst $members {leaf_of $inst}]]]
    set line [format "%s length %d leaves %d links between leaves %d before, %d after, %d buffers removed" \
      $port [llength $order] $leaves [leaf_changes $members] [leaf_changes $order] $removed]
    puts $report $line
    puts "scan restitch: $line"
  }
  close $report

  # The chains must come back with their own ports, flops and lengths
  set after [trace_chains]
  if {[lsort [dict keys $after]] ne [lsort [dict keys $chains]]} {
    error "scan restitch changed the chains' scan_in ports"
  }
  dict for {port members} $chains {
    if {[lsort [dict get $after $port]] ne [lsort $members]} {
      error "scan restitch changed the flops of the chain at $port"
    }
  }
}
