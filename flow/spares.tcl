# Spare-cell islands for metal-only changes
source [file join [file dirname [info script]] setup.tcl]

load_stage scan_stitch
set spares [dict get $settings spares]
set prefix [dict get $spares prefix]
set db [ord::get_db]
read_dont_use

# Masters
set mix {}
foreach entry [dict get $spares mix] {
  set name [dict get $entry master]
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare master $name is not in the libraries"
  }
  if {[barred $name]} {
    error "spare master $name is not on the cell list"
  }
  if {[regexp {^SDF|xp\d} $name]} {
    error "spare master $name is a scan flop or a fractional drive"
  }
  lappend mix $master [dict get $entry count]
}
set tie [$db findMaster [dict get $spares tie]]
if {$tie eq "NULL" || [barred [dict get $spares tie]] || [$tie getType] ni {CORE_TIELOW CORE_TIEHIGH}} {
  error "spare tie [dict get $spares tie] is not a tie cell of the cell list"
}
set tie_pin ""
foreach mterm [$tie getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} {
    set tie_pin [$mterm getName]
  }
}

# The checks leave out every instance under the prefix, so none may exist yet.
if {[llength [find_instances [spare_pattern]]] > 0} {
  error "instances under the spare prefix $prefix exist before the spares stage"
}

# Row pieces by height, and what stands in them
set site_width 0
set row_height 0
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  if {[$box xMin] % $site_width != 0} {
    error "row [$row getName] starts off the site grid of the die"
  }
}

set keepouts {}
set halo [dbu [dict get $plan halo_um]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach slot [dict get $plan macros] {
  lappend keepouts [lmap value [dict get $slot hold_room] {dbu $value}]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# Port buffers stand at the pins, so the islands keep clear of them.
set clearance [dbu [dict get $spares pin_clearance_um]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

# Placed cells, for their density
set cells {}
set bin [dbu 2.0]
set density [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend cells [list $x $y]
  dict incr density "[expr {$x / $bin}] [expr {$y / $bin}]" [expr {[$box dx] * [$box dy]}]
}
set placed [llength $cells]

# The area to cover
# Every row site must be in reach, not only the cells of this placement,
# because repair and legalization still move cells, and at the top the
# first placement leaves some over the partitions. Squares of 5 um stand in
# for the rows, each as the box of the row sites in it.
set square [dbu 5.0]
set covered [dict create]
dict for {y pieces} $rows {
  foreach piece $pieces {
    lassign $piece x0 x1
    for {set i [expr {$x0 / $square}]} {$i * $square < $x1} {incr i} {
      set key "$i [expr {$y / $square}]"
      set box [list [expr {max($x0, $i * $square)}] $y [expr {min($x1, ($i + 1) * $square)}] [expr {$y + $row_height}]]
      if {[dict exists $covered $key]} {
        lassign [dict get $covered $key] bx0 by0 bx1 by1
        set box [list [expr {min($bx0, [lindex $box 0])}] [expr {min($by0, $y)}] \
          [expr {max($bx1, [lindex $box 2])}] [expr {max($by1, [lindex $box 3])}]]
      }
      dict set covered $key $box
    }
  }
}
set boxes [dict values $covered]
set points [lmap box $boxes {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}]

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc nearest {point centres} {
  set best 0
  set best_distance -1
  set index 0
  foreach centre $centres {
    set d [distance $point $centre]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  return [list $best $best_distance]
}

# Island centres
# The first centre is the square nearest the middle of the rows, and each
# next one the square farthest from all before it. Each centre then moves to
# the middle of the squares that it serves, which shortens the longest reach
# rather than the mean.
set middle [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
  [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
set centres [list [lindex $points [lindex [nearest $middle $points] 0]]]
set count [dict get $spares islands]
while {[llength $centres] < $count} {
  set farthest ""
  set farthest_distance -1
  foreach point $points {
    set d [lindex [nearest $point $centres] 1]
    if {$d > $farthest_distance} {
      set farthest $point
      set farthest_distance $d
    }
  }
  lappend centres $farthest
}
for {set round 0} {$round < 30} {incr round} {
  set served [dict create]
  foreach point $points box $boxes {
    dict lappend served [lindex [nearest $point $centres] 0] $box
  }
  set moved {}
  for {set index 0} {$index < $count} {incr index} {
    if {![dict exists $served $index]} {
      lappend moved [lindex $centres $index]
      continue
    }
    set served_boxes [dict get $served $index]
    set x0 [tcl::mathfunc::min {*}[lmap box $served_boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $served_boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $served_boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $served_boxes {lindex $box 3}]]
    lappend moved [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  if {$moved eq $centres} {
    break
  }
  set centres $moved
}

# Island contents, in rows of at most the island's width
set width [dbu [dict get $spares island_width_um]]
set members {}
dict for {master number} $mix {
  for {set n 0} {$n < $number} {incr n} {
    lappend members $master
  }
}
proc is_flop {master} {
  return [expr {"CLOCK" in [lmap mterm [$master getMTerms] {$mterm getSigType}]}]
}

proc tied_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# The flops get a tie of their own, because they stay free of dont_touch.
set gate_pins 0
set flops 0
foreach master $members {
  if {[is_flop $master]} {
    incr flops
  } else {
    incr gate_pins [llength [tied_pins $master]]
  }
}
set ties [expr {($flops > 0) + int(ceil(double($gate_pins) / [dict get $spares tie_fanout]))}]
set layout {}
set island_rows 1
set x 0
foreach master [concat [lrepeat $ties $tie] $members] {
  if {$x > 0 && $x + [$master getWidth] > $width} {
    incr island_rows
    set x 0
  }
  lappend layout [list $master $x [expr {$island_rows - 1}]]
  incr x [$master getWidth]
}

proc overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other ox0 oy0 ox1 oy1
    if {$x1 > $ox0 && $x0 < $ox1 && $y1 > $oy0 && $y0 < $oy1} {
      return 1
    }
  }
  return 0
}

# The island stands only where every one of its rows has a row piece under it
proc fits {x y} {
  for {set row 0} {$row < $::island_rows} {incr row} {
    set row_y [expr {$y + $row * $::row_height}]
    if {![dict exists $::rows $row_y]} {
      return 0
    }
    set inside 0
    foreach piece [dict get $::rows $row_y] {
      lassign $piece x0 x1
      if {$x >= $x0 && $x + $::width <= $x1} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return [expr {![overlaps [list $x $y [expr {$x + $::width}] [expr {$y + $::island_rows * $::row_height}]] $::keepouts]}]
}

proc cell_area_under {x y} {
  set area 0
  for {set i [expr {$x / $::bin}]} {$i <= ($x + $::width) / $::bin} {incr i} {
    for {set j [expr {$y / $::bin}]} {$j <= ($y + $::island_rows * $::row_height) / $::bin} {incr j} {
      if {[dict exists $::density "$i $j"]} {
        incr area [dict get $::density "$i $j"]
      }
    }
  }
  return $area
}

# Among the places within reach of the centre, the one with the least cell
# area under it, and the nearest of those
proc island_place {centre} {
  lassign $centre cx cy
  set step [expr {4 * $::site_width}]
  for {set search [dbu [dict get $::spares search_um]]} {$search < [dbu 100.0]} {set search [expr {$search * 2}]} {
    set best ""
    set x_first [expr {(($cx - $::width / 2 - $search) / $step) * $step}]
    set y_first [expr {(($cy - $search) / $::row_height) * $::row_height}]
    for {set y $y_first} {$y <= $cy + $search} {incr y $::row_height} {
      for {set x $x_first} {$x <= $cx + $search} {incr x $step} {
        set d [distance [list [expr {$x + $::width / 2}] [expr {$y + $::island_rows * $::row_height / 2}]] $centre]
        if {$d > $search || ![fits $x $y]} {
          continue
        }
        set cost [list [cell_area_under $x $y] $d]
        if {$best eq "" || [lindex $cost 0] < [lindex $best 0] ||
            ([lindex $cost 0] == [lindex $best 0] && $d < [lindex $best 1])} {
          set best [list {*}$cost $x $y]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 2 3]
    }
  }
  error "no room for a spare island within 100 um of [microns [lindex $centre 0]] [microns [lindex $centre 1]]"
}

proc row_orient {x y} {
  foreach piece [dict get $::rows $y] {
    lassign $piece x0 x1 orient
    if {$x >= $x0 && $x < $x1} {
      return $orient
    }
  }
  error "no row at [microns $x] [microns $y]"
}

# Islands
# Numbered from the south, and from the west within a row of islands
set islands {}
set index 0
foreach centre [lsort -integer -index 1 [lsort -integer -index 0 $centres]] {
  lassign [island_place $centre] island_x island_y
  set box [list $island_x $island_y [expr {$island_x + $width}] [expr {$island_y + $island_rows * $row_height}]]
  lappend keepouts $box
  lappend islands [list $index [expr {($island_x * 2 + $width) / 2.0}] [expr {$island_y + $island_rows * $row_height / 2.0}]]

  set nets {}
  set tie_cells {}
  set spare_cells {}
  set number 0
  foreach item $layout {
    lassign $item master offset row
    set x [expr {$island_x + $offset}]
    set y [expr {$island_y + $row * $row_height}]
    if {$master eq $tie} {
      set name ${prefix}${index}_tie_[llength $tie_cells]
    } else {
      set name ${prefix}${index}_$number
      incr number
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [row_orient $x $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setSourceType TIMING
    if {$master eq $tie} {
      # The net takes a name of its own, since a netlist can't give a cell
      # and a wire one name.
      set net [odb::dbNet_create $block ${name}_low]
      [$inst findITerm $tie_pin] connect $net
      lappend tie_cells $inst
      lappend nets $net
    } else {
      lappend spare_cells $inst
    }
  }

  # Every input to a tie
  set flop_net [expr {$flops > 0 ? [lindex $nets 0] : ""}]
  set gate_nets [lrange $nets [expr {$flops > 0}] end]
  set pin_number 0
  foreach inst $spare_cells {
    foreach pin [tied_pins [$inst getMaster]] {
      if {[is_flop [$inst getMaster]]} {
        set net $flop_net
      } else {
        set net [lindex $gate_nets [expr {$pin_number % [llength $gate_nets]}]]
        incr pin_number
      }
      [$inst findITerm $pin] connect $net
    }
  }
  incr index
}
global_connect

# Kept out of repair
# A spare flop under dont_touch stops the tree builder (ODB-0370), so the
# flops stay free, while their ties and tie nets are held, or repair gives
# every flop pin a tie cell of its own. The stages after this one check that
# repair and the tree left every spare where and as it was.
foreach inst [find_instances [spare_pattern]] {
  if {[is_flop [$inst getMaster]]} {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
record_spares

# Reach from the farthest row site and from the farthest placed cell
set island_points [lmap island $islands {lrange $island 1 2}]
set worst 0
set worst_point ""
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  foreach corner [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y0] [list $x1 $y1]] {
    set d [lindex [nearest $corner $island_points] 1]
    if {$d > $worst} {
      set worst $d
      set worst_point $corner
    }
  }
}
set worst_cell 0
foreach cell $cells {
  set worst_cell [expr {max($worst_cell, [lindex [nearest $cell $island_points] 1])}]
}
set total [llength [find_instances [spare_pattern]]]
set report [open $report_dir/spares.rpt w]
foreach island $islands {
  lassign $island number x y
  puts $report [format "island %d at %.2f %.2f um" $number [microns $x] [microns $y]]
}
set counts [format "spares: %d islands of %d cells and %d ties, %d cells against %d placed (%.2f %%)" \
  [llength $islands] [llength $members] $ties $total $placed [expr {100.0 * $total / $placed}]]
set reach [format "spares: farthest row site %.1f um from an island (at %.1f %.1f), farthest placed cell %.1f um, at most %.1f" \
  [microns $worst] [microns [lindex $worst_point 0]] [microns [lindex $worst_point 1]] [microns $worst_cell] \
  [dict get $spares reach_um]]
puts $report $counts
puts $report $reach
close $report
puts [exec cat $report_dir/spares.rpt]
if {[microns $worst] > [dict get $spares reach_um]} {
  error "a row site stands [format %.1f [microns $worst]] um from the nearest spare island, over [dict get $spares reach_um] um"
}

save_stage spares
write_def $build_dir/spares.def
