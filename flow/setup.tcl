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
if {$level ni {acct_partition ambleside_acct ambleside_acct_rect}} {
  error "LEVEL must be acct_partition, ambleside_acct or ambleside_acct_rect, not '$level'"
}
set build_dir [env_or BUILD_DIR build/$level]
set platform_dir [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set report_dir $build_dir/reports
file mkdir $report_dir

# plan.tcl holds the plan and the level's settings, both from flow/floorplan.py
source [need_file $build_dir/plan.tcl "floorplan plan"]

# Both tops are the module ambleside_acct, with the partition as a block.
set module [expr {[dict exists $settings module] ? [dict get $settings module] : $level}]

proc top_level {} {
  return [dict exists $::settings floorplan partition_level]
}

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
  if {[top_level]} {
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
    if {[top_level]} {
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
  set sdc [need_file [env_or FLOW_SDC constraints/$::module.flow.sdc] "flow constraints (FLOW_SDC)"]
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
  # An input port that drives nothing (unused bits of a bus) is listed once
  # its delay has a reference pin; it has no path to constrain.
  set open {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    # The timer's own warnings can land in the report too: the tied inputs
    # of the spare XOR gates make it warn once about their arcs.
    if {$name eq "" || [string match Warning:* $name] || [string match {\[WARNING *} $name]} {
      continue
    }
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      continue
    }
    # Spare flops are left out, because their clock and data stay tied until a
    # metal change uses them.
    if {[regexp -- [spare_pattern] $name]} {
      continue
    }
    lappend open $name
  }
  if {[regexp -line {^Warning: There (are|is) \d+} $text] && [llength $open] > 0} {
    error "unconstrained endpoints or unclocked registers ([lrange $open 0 4]), see $path"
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

# The strip above the partition row east of the arm carries the lane bus and
# the result buses of P1 to P3 and their north pins. Filled to 44% over P1 by
# the control logic, its own short wires overflowed the global routes there,
# while the strip over P2 and P3 stayed nearly empty. A density cap during
# global placement moves part of that logic east. The detailed placer flags
# the rows under such a blockage, so it is taken away before legalization.
proc cap_strip_density {} {
  if {![dict exists $::settings place strip_max_density]} {
    return ""
  }
  lassign [dict get $::plan notch] x0 y1 x1
  set y0 [lindex [dict get $::plan partition_size] 1]
  return [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density [dict get $::settings place strip_max_density]]
}

proc release_strip {blockage} {
  if {$blockage ne ""} {
    odb::dbBlockage_destroy $blockage
  }
}

proc check_legal {stage} {
  check_placement -verbose -report_file_name $::report_dir/$stage.placement.rpt
  check_macros
  check_supplies
  check_spares $stage
}

# Spare cells
# The flow and the project's own checks know the spares by this prefix.
proc spare_pattern {} {
  return "(^|/)[dict get $::settings spares prefix]"
}

# Each spare's master, place and the nets on its pins, with their pin counts
proc spare_state {} {
  set state {}
  foreach inst [find_instances [spare_pattern]] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "open" : "[$net getName]/[llength [$net getITerms]]"}]
    }
    lappend state [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] $pins]
  }
  return [lsort -index 0 $state]
}

proc record_spares {} {
  odb::dbStringProperty_create $::block spare_state [spare_state]
}

# Repair, the tree and the router must leave every spare as the spares stage
# placed it: not resized, moved or buffered, and its outputs open.
proc check_spares {stage} {
  set record [odb::dbStringProperty_find $::block spare_state]
  if {$record eq "NULL"} {
    error "$stage: the database holds no record of its spare cells"
  }
  set before [dict create]
  foreach entry [$record getValue] {
    dict set before [lindex $entry 0] $entry
  }
  set after [dict create]
  foreach entry [spare_state] {
    dict set after [lindex $entry 0] $entry
  }
  set changed {}
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : "none"}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : "none"}]
    if {$old ne $new} {
      lappend changed "$name: $old -> $new"
    }
  }
  if {[llength $changed] > 0} {
    error "$stage: [llength $changed] spare cells changed since the spares stage, first [lindex $changed 0]"
  }
  puts "$stage: [dict size $after] spare cells as placed"
}

# Slack at the slow corner, hold at the fast one and the worst paths. Later
# stages add their own lines (overflow, router markers) through extra.
proc report_stage {stage {extra {}}} {
  set path $::report_dir/$stage.timing.rpt
  # the timer works in seconds
  set slow [sta::find_scene ss]
  set wns [expr {[sta::worst_slack_scene $slow max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]
  set handle [open $path w]
  puts $handle "stage $stage"
  puts $handle [format "ss setup WNS %.1f ps" [expr {min($wns, 0.0)}]]
  puts $handle [format "ss setup TNS %.1f ps" $tns]
  puts $handle [format "ss setup worst slack %.1f ps" $wns]
  set summary [format "stage %s: ss WNS %.1f ps, TNS %.1f ps" $stage [expr {min($wns, 0.0)}] $tns]
  set fast [expr {[catch {sta::find_scene ff} scene] ? "" : $scene}]
  if {$fast ne "NULL" && $fast ne ""} {
    set hold [expr {[sta::worst_slack_scene $fast min] * 1e12}]
    set hold_tns [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e12}]
    puts $handle [format "ff hold worst slack %.1f ps" $hold]
    puts $handle [format "ff hold TNS %.1f ps" $hold_tns]
    append summary [format ", ff hold %.1f ps" $hold]
  }
  puts $handle [format "hold buffers %d" [count_hold_buffers]]
  foreach line $extra {
    puts $handle $line
  }
  puts $handle [format "design area %.1f um2, utilization %.1f %%, SLVT %.1f %% of cells" [design_area] [expr {100.0 * [utilization]}] [expr {100.0 * [slvt_share]}]]
  close $handle
  report_checks -path_delay max -scenes ss -group_path_count 5 -format end >> $path
  report_checks -path_delay max -scenes ss -fields {slew capacitance fanout} -digits 1 >> $path
  if {$fast ne "NULL" && $fast ne ""} {
    report_checks -path_delay min -scenes ff -group_path_count 5 -format end >> $path
    report_checks -path_delay min -scenes ff -digits 1 >> $path
  }
  puts "$summary, utilization [format %.1f [expr {100.0 * [utilization]}]] %"
  foreach line $extra {
    puts "stage $stage: $line"
  }
}

proc count_hold_buffers {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
      incr count
    }
  }
  return $count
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

# Clock tree

# Clock pins of the level's own macros that sit on a clock port's net. The
# FIFO ports at the top are behind clock gates and stay where they are.
# Clock gates that drive a macro's clock pin, with their own clock pin on a
# clock port's net
proc macro_clock_gates {} {
  set master [dict get $::settings macros master]
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$clock_net eq "NULL" || $gated_net eq "NULL"} {
      continue
    }
    set on_port 0
    foreach bterm [$clock_net getBTerms] {
      if {[$bterm getName] in [dict get $::settings cts clock_ports]} {
        set on_port 1
      }
    }
    set macro_loads 0
    foreach iterm [$gated_net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $master} {
        incr macro_loads
      }
    }
    if {$on_port && $macro_loads > 0} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_pin_of_gate {gate} {
  set master [dict get $::settings macros master]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $master} {
      return $iterm
    }
  }
  error "no macro clock pin below [$gate getName]"
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the tree below a port that drive registers, through buffers only
proc register_leaves {port} {
  set leaves {}
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set out [$inst findITerm Y]
          if {[$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        } elseif {[regexp {^(SDF|DFF)} $master]} {
          incr registers
        }
      }
      if {$registers > 0} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

proc nearest_leaf {port x y} {
  set best ""
  set best_distance 0
  foreach net [register_leaves $port] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [pin_location $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf below $port"
  }
  return $best
}

# Instances whose unescaped names match a regular expression
proc find_instances {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp -- $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# The clock net a given number of buffers above a net of the tree
proc branch_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      error "no buffer drives [$net getName], $level levels above the start"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# A clock buffer left without loads goes, and so do the buffers above it
# that then drive nothing.
proc remove_idle_clock_buffers {net} {
  while {[llength [$net getBTerms]] == 0} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]
    set driver [$net getFirstOutput]
    if {[llength $loads] > 0 || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# Rising-edge clock arrival at a pin, midway between early and late, in ps
proc pin_arrival {name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $name]]
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock arrival at $name"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean arrival over the clock pins of instances that match a pattern
proc mean_pin_arrival {pattern pin corner} {
  set times {}
  foreach inst [find_instances $pattern] {
    lappend times [pin_arrival [string map {\\ ""} [$inst getName]]/$pin $corner]
  }
  if {[llength $times] == 0} {
    error "no instance matches $pattern"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Constraints once the tree stands: port budgets against its mean arrival,
# and hold margin at the SRAM inputs, whose views are typical only. The
# macros' clock pins get the SDC's 8 ps of hold uncertainty plus that margin.
proc apply_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set macros [get_cells -hierarchical -filter "ref_name == [dict get $::settings macros master]" *]
  set pins {}
  foreach name [dict get $::settings repair macro_clock_pins] {
    lappend pins {*}[get_pins -of_objects $macros -filter "lib_pin_name == $name"]
  }
  if {[llength $pins] == 0} {
    error "no macro clock pins for the hold margin"
  }
  set_clock_uncertainty -hold [dict get $::settings repair macro_hold_uncertainty_ps] $pins
}

# Insertion and spread at the registers of each clock, at each corner
proc report_clock_tree {stage} {
  set path $::report_dir/$stage.clock.rpt
  set handle [open $path w]
  foreach clock [dict get $::settings cts clocks] {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set line [format "%s %s: %d registers, insertion mean %.1f ps, min %.1f, max %.1f, spread %.1f" \
        $clock $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
      puts $handle $line
      puts "stage $stage: $line"
    }
  }
  close $handle
  report_clock_skew -digits 1 >> $path
  report_clock_latency -digits 1 >> $path
}

# Routing figures

# Total overflow, from the last line of the global router's congestion table
proc route_overflow {log} {
  set total ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> value]} {
      set total $value
    }
  }
  if {$total eq ""} {
    error "no congestion table in the global router's log"
  }
  return $total
}

# Markers of the router's own checker on the whole die
proc router_markers {stage} {
  set path $::report_dir/$stage.drc.rpt
  drt::check_drc -output_file $path
  set handle [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Slew, capacitance and fanout limits broken, over the loaded corners
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

# Sites in the rows that no cell covers
proc empty_sites {} {
  set rows [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  }
  set used [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach row [dict get $rows [$box yMin]] {
      lassign $row x0 x1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
        dict incr used "[$box yMin] $x0" [$box dx]
      }
    }
  }
  set empty 0
  dict for {y pieces} $rows {
    foreach row $pieces {
      lassign $row x0 x1 site
      set covered [expr {[dict exists $used "$y $x0"] ? [dict get $used "$y $x0"] : 0}]
      incr empty [expr {($x1 - $x0 - $covered) / $site}]
    }
  }
  return $empty
}

proc count_fillers {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

proc mean_arrival {clock corner} {
  set pins [dict get [::clock_arrival::sinks $clock] $corner]
  return [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
}

# Buffers at the root of a clock's tree until its mean arrival at the slow
# corner is within half a buffer of the reference clock's
proc match_clock {clock reference cell} {
  set target [mean_arrival $reference ss]
  set port [$::block findBTerm [get_name [get_property [get_clocks $clock] sources]]]
  set count 0
  while {1} {
    set arrival [mean_arrival $clock ss]
    set step [expr {$count > 0 ? ($arrival - $start) / $count : 0}]
    if {$count > 0 && $target - $arrival < $step / 2} {
      break
    }
    if {$count == 0} {
      set start $arrival
    }
    if {$count >= 64} {
      error "$clock still arrives [format %.1f [expr {$target - $arrival}]] ps before $reference after $count buffers"
    }
    set buffer [insert_buffer -net [[$port getNet] getName] -buffer_cell $cell \
      -buffer_name ${clock}_delay -net_name ${clock}_delay]
    set_dont_touch $buffer
    incr count
    estimate_parasitics -placement
  }
  puts [format "%s: %d buffers at the root, mean arrival %.1f ps against %.1f ps of %s at ss; ff %.1f against %.1f" \
    $clock $count $arrival $target $reference [mean_arrival $clock ff] [mean_arrival $reference ff]]
}

# A buffer at each port that meets logic directly, kept through repair.
# Clock ports belong to the tree, and scan_en has its own root buffer.
# At the pin, or where the pin's layer leaves the block that covers it, so
# that the buffer is not legalized into a channel beside the block
proc port_buffer_place {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set vertical [expr {[[$box getTechLayer] getDirection] eq "VERTICAL"}]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set cover [$inst getBBox]
    if {$x >= [$cover xMin] && $x <= [$cover xMax] && $y >= [$cover yMin] && $y <= [$cover yMax]} {
      if {$vertical} {
        set y [expr {[$cover yMin] <= [[$::block getDieArea] yMin] ? [$cover yMax] + [dbu 2.0] : [$cover yMin] - [dbu 2.0]}]
      } else {
        set x [expr {[$cover xMin] <= [[$::block getDieArea] xMin] ? [$cover xMax] + [dbu 2.0] : [$cover xMin] - [dbu 2.0]}]
      }
    }
  }
  return [list [microns $x] [microns $y]]
}

proc buffer_bare_ports {cell} {
  set count 0
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in [concat [dict get $::settings cts clock_ports] scan_en]} {
      continue
    }
    set bare 0
    set loads 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$bterm getIoType] eq "INPUT"} {
        incr loads
        if {![string match BUF* $master]} {
          set bare 1
        }
      } elseif {[$iterm isOutputSignal] ? ![string match BUF* $master] : 1} {
        set bare 1
      }
    }
    if {!$bare || ([$bterm getIoType] eq "INPUT" && $loads == 0)} {
      continue
    }
    set_dont_touch [insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name port_buffer -net_name port_net \
      -location [port_buffer_place $bterm]]
    incr count
  }
  puts "ports given a buffer: $count"
}
