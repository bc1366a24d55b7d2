# Scan chains stitched by location
source [file join [file dirname [info script]] setup.tcl]

load_stage global_place
set scan [dict get $settings scan]
set max_length [dict get $scan max_length]

# Chain counts come from the RTL package
set package [need_file [env_or SCAN_PACKAGE rtl/acct_pkg.sv] "RTL package (SCAN_PACKAGE)"]
set handle [open $package]
set package_text [read $handle]
close $handle
proc package_value {name} {
  if {![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $::package_text -> value]} {
    error "no $name in the RTL package"
  }
  return $value
}

# Clock domain of a clock pin, traced back through buffers, inverters and
# clock gates to a port
proc clock_source {net} {
  if {[info exists ::clock_of($net)]} {
    return $::clock_of($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set source [clock_source [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set source [clock_source [[$inst findITerm A] getNet]]
      }
    }
  }
  set ::clock_of($net) $source
  return $source
}

# Ports that the RTL leaves for the chains: a scan_in bit that reaches
# nothing, and its scan_out bit, which the RTL ties low. At the top the other
# bits pass through to the partitions' own chains.
proc free_chain_ports {} {
  set free {}
  foreach bterm [$::block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend free $bit
    }
  }
  return [lsort -integer $free]
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  # Spare flops stay off the chains, because their clocks stay tied until a
  # metal change uses them.
  if {[regexp -- [spare_pattern] [$inst getName]]} {
    continue
  }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend scan_flops $domain $inst
}

set free [free_chain_ports]
set chains_needed 0
dict for {domain parameter} [dict get $scan domains] {
  incr chains_needed [package_value $parameter]
}
if {[llength $free] != $chains_needed} {
  error "[llength $free] free scan_in ports, the package asks for $chains_needed chains"
}
foreach domain [dict keys $scan_flops] {
  if {![dict exists $scan domains $domain]} {
    error "scan flops on clock $domain, which has no chains"
  }
}

# Snake order in bins of 4 rows, within vertical stripes of equal count
proc snake {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set bin [expr {$y / [dbu 1.08]}]
    lappend keyed [list $inst $x $bin]
  }
  set order {}
  set bins [lsort -integer -decreasing -unique [lmap item $keyed {lindex $item 2}]]
  set forward 1
  foreach bin $bins {
    set row [lsearch -all -inline -index 2 -integer $keyed $bin]
    set row [lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $row]
    lappend order {*}[lmap item $row {lindex $item 0}]
    set forward [expr {!$forward}]
  }
  return $order
}

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The scan_out port leaves its tie-low driver for the last flop's output
proc end_chain {bterm inst} {
  set old [$bterm getNet]
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$bterm getName]_chain]
    $qn connect $net
  }
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} {
    remove_dead_drivers $old
  }
}

proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
  odb::dbNet_destroy $net
}

set report [open $report_dir/scan_chains.rpt w]
set next_port 0
dict for {domain parameter} [dict get $scan domains] {
  set count [package_value $parameter]
  set flops [expr {[dict exists $scan_flops $domain] ? [dict get $scan_flops $domain] : {}}]
  set length [expr {int(ceil(double([llength $flops]) / $count))}]
  if {$length > $max_length} {
    error "$domain: [llength $flops] flops in $count chains is $length a chain, over $max_length"
  }
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set bit [lindex $free $next_port]
    incr next_port
    set members [snake [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
    if {[llength $members] == 0} {
      error "$domain chain $chain is empty"
    }
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$bit"]
      $scan_in connect $net
    }
    foreach inst $members {
      connect_pin [$inst findITerm SI] $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }
    end_chain $scan_out [lindex $members end]
    puts $report [format "chain %d clock %s scan_in\[%d\] length %d" $chain $domain $bit [llength $members]]
  }
}
close $report

puts [exec cat $report_dir/scan_chains.rpt]
save_stage scan_stitch

# stitched netlist for the equivalence check, and a DEF for the floorplan check
write_verilog $build_dir/scan_stitch.v
write_def $build_dir/scan_stitch.def
