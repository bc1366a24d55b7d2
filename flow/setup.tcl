# Shared set-up of the layout stages

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "missing $what: '$path'"
  }
  return $path
}

set level [env_or LEVEL ""]
if {$level ni {acct_partition ambleside_acct}} {
  error "LEVEL must be acct_partition or ambleside_acct, not '$level'"
}
set build_dir [env_or BUILD_DIR build/$level]
set platform_dir [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set report_dir $build_dir/reports
file mkdir $report_dir

# plan.tcl holds the plan and the level's settings, both from flow/floorplan.py
source [need_file $build_dir/plan.tcl "floorplan plan"]

# Libraries
set vt_tags {R L SL}
set liberty_groups {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
  OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib}
set corner_libraries {ss SS ff FF}
# a view of one corner may also be written at the typical one
set kit_corners {ss SS tt TT ff FF}

proc read_technology {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $::vt_tags {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $::platform_dir/lef/[dict get $::settings macros master].lef
  if {$::level eq "ambleside_acct"} {
    read_lef [need_file [env_or PARTITION_LEF ""] "partition LEF (PARTITION_LEF)"]
  }
}

proc read_libraries {{only ""}} {
  set corners [expr {$only eq "" ? $::corner_libraries : [list $only [dict get $::kit_corners $only]]}]
  define_corners {*}[dict keys $corners]
  foreach {corner kit_corner} $corners {
    foreach tag $::vt_tags {
      foreach group $::liberty_groups {
        read_liberty -corner $corner $::platform_dir/lib/NLDM/asap7sc7p5t_[format $group $tag $kit_corner]
      }
    }
    # the kit's macros have one typical view, used at both corners
    read_liberty -corner $corner $::platform_dir/lib/NLDM/[dict get $::settings macros master].lib
    if {$::level eq "ambleside_acct"} {
      set variable PARTITION_LIB_[string toupper $kit_corner]
      read_liberty -corner $corner [need_file [env_or $variable ""] "partition Liberty ($variable)"]
    }
  }
}

proc read_dont_use {} {
  set path [need_file [env_or DONT_USE_FILE build/cells/dont_use.txt] "cell list (DONT_USE_FILE)"]
  set ::dont_use_patterns {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} {
      lappend ::dont_use_patterns $line
    }
  }
  close $handle
}

proc apply_dont_use {} {
  read_dont_use
  foreach pattern $::dont_use_patterns {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

proc barred {master} {
  foreach pattern $::dont_use_patterns {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Stage database in, stage database out
proc load_stage {previous {timing 0} {corner ""}} {
  read_db [need_file $::build_dir/$previous.odb "database of stage $previous"]
  if {$timing} {
    read_libraries $corner
    apply_dont_use
  }
  set ::block [ord::get_db_block]
  set ::tech [ord::get_db_tech]
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  puts "stage $name: [format %.0f [expr {[clock milliseconds] / 1000.0 - $::stage_start}]] s"
}
set stage_start [expr {[clock milliseconds] / 1000.0}]

proc microns {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [$::block getDbUnitsPerMicron])}]
}

# Instances of one master whose name gives an index, as a dict index -> inst
proc find_indexed {master pattern} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp -- $pattern [string map {\\ ""} [$inst getName]] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

# Constraints
#
# The SDC is read with the get_* commands wrapped, so that a pattern that
# finds nothing stops the stage instead of passing as a warning.
proc read_constraints {} {
  set sdc [need_file [env_or FLOW_SDC constraints/$::level.flow.sdc] "flow constraints (FLOW_SDC)"]
  set ::unmatched {}
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::sdc_original_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set result [::sdc_original_COMMAND {*}$args]
      if {"-quiet" in $args || "-of_objects" in $args} {
        return $result
      }
      set flags {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects}} {
          lappend flags $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend flags $word
        } else {
          lappend patterns {*}$word
        }
      }
      foreach pattern $patterns {
        if {[llength [::sdc_original_COMMAND -quiet {*}$flags $pattern]] == 0} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
      return $result
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach command $commands {
    rename ::$command {}
    rename ::sdc_original_$command ::$command
  }
  if {$failed} {
    error "constraints: $message"
  }
  if {[llength $::unmatched] > 0} {
    error "constraints match nothing: [join $::unmatched {, }]"
  }
}

proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer [dict get $::settings routing wire_rc_clock_layer]
}

# Flow checks
proc check_unconstrained {stage} {
  set path $::report_dir/$stage.unconstrained.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock > $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {[regexp -line {^Warning: There (are|is) \d+} $text]} {
    error "unconstrained endpoints or unclocked registers, see $path"
  }
}

proc check_macros {} {
  set grid [$::tech getManufacturingGrid]
  set die [$::block getDieArea]
  set boxes {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed: [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    foreach notch [plan_notches] {
      lassign $notch nx0 ny0 nx1 ny1
      if {[$box xMax] > $nx0 && [$box xMin] < $nx1 && [$box yMax] > $ny0 && [$box yMin] < $ny1} {
        error "macro $name lies in the notch"
      }
    }
    foreach {other other_box} $boxes {
      lassign $other_box ox0 oy0 ox1 oy1
      if {[$box xMax] > $ox0 && [$box xMin] < $ox1 && [$box yMax] > $oy0 && [$box yMin] < $oy1} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $corners
  }
}

proc plan_notches {} {
  if {![dict exists $::plan notch]} {
    return {}
  }
  return [list [lmap value [dict get $::plan notch] {dbu $value}]]
}

proc check_supplies {} {
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc check_legal {stage} {
  check_placement -verbose -report_file_name $::report_dir/$stage.placement.rpt
  check_macros
  check_supplies
}

# Slack at the slow corner and the worst paths
proc report_stage {stage} {
  set path $::report_dir/$stage.timing.rpt
  # the timer works in seconds
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set handle [open $path w]
  puts $handle "stage $stage"
  puts $handle [format "ss setup WNS %.1f ps" [expr {min($wns, 0.0)}]]
  puts $handle [format "ss setup TNS %.1f ps" $tns]
  puts $handle [format "ss setup worst slack %.1f ps" $wns]
  puts $handle [format "design area %.1f um2, utilization %.1f %%, SLVT %.1f %% of cells" [design_area] [expr {100.0 * [utilization]}] [expr {100.0 * [slvt_share]}]]
  close $handle
  report_checks -path_delay max -scenes ss -group_path_count 5 -format end >> $path
  report_checks -path_delay max -scenes ss -fields {slew capacitance fanout} -digits 1 >> $path
  puts [format "stage %s: ss WNS %.1f ps, TNS %.1f ps, utilization %.1f %%" $stage [expr {min($wns, 0.0)}] $tns [expr {100.0 * [utilization]}]]
}

proc design_area {} {
  set area 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc utilization {} {
  return [expr {[design_area] / [dict get $::plan area core_um2]}]
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag] && ![string match TAPCELL* $master]} {
      incr cells
      if {$tag eq "SL"} {
        incr slvt
      }
    }
  }
  return [expr {$cells ? double($slvt) / $cells : 0.0}]
}

# Depth and largest fanout of the scan_en tree
proc report_scan_enable_tree {} {
  set nets [list [[$::block findBTerm scan_en] getNet]]
  set depth 0
  set largest 0
  set sinks 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set fanout 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          incr sinks
        }
      }
      set largest [expr {max($largest, $fanout)}]
    }
    if {[llength $next] > 0} {
      incr depth
    }
    set nets $next
  }
  set line "scan_en tree: $depth levels, $sinks pins, largest fanout $largest"
  puts $line
  set handle [open $::report_dir/scan_enable.rpt w]
  puts $handle $line
  close $handle
}
