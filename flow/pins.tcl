# Pin placement
source [file join [file dirname [info script]] setup.tcl]

load_stage pdn
source [need_file $build_dir/pins.tcl "pin plan (flow/pins.py)"]

# Strap keep-outs
# A strap anywhere along a pin's track blocks the pin's way into the die, and
# the global router takes the tracks beside a wide strap. So every pin keeps
# a few tracks clear of each strap on its layer, across the layer's direction.
set keep_tracks [dict get $pin_plan strap_keep_tracks]
set keepouts [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getDirection] eq "VERTICAL"} {
        set keep [expr {$keep_tracks * [$layer getPitchX]}]
        dict lappend keepouts [$layer getName] [list [expr {[$box xMin] - $keep}] [expr {[$box xMax] + $keep}]]
      } else {
        set keep [expr {$keep_tracks * [$layer getPitchY]}]
        dict lappend keepouts [$layer getName] [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
      }
    }
  }
}

proc kept_out {layer position} {
  if {![dict exists $::keepouts $layer]} {
    return 0
  }
  foreach interval [dict get $::keepouts $layer] {
    lassign $interval low high
    if {$position > $low && $position < $high} {
      return 1
    }
  }
  return 0
}

proc edge_layers {edge} {
  return [dict get $::pin_plan [expr {$edge in {left right} ? "horizontal_layers" : "vertical_layers"}]]
}

# Pins in a fixed order on the free tracks of a stretch of the south edge,
# spread evenly over the tracks that the straps leave
proc place_in_order {region names} {
  set begin [dbu [dict get $region begin]]
  set end [dbu [dict get $region end]]
  set slots {}
  foreach name [dict get $region layers] {
    set layer [$::tech findLayer $name]
    set pitch [$layer getPitchX]
    set last ""
    foreach x [[$::block findTrackGrid $layer] getGridX] {
      if {$x < $begin + 2 * $pitch || $x > $end - 2 * $pitch || [kept_out $name $x]} {
        continue
      }
      if {$last eq "" || $x - $last >= [dict get $region pitch_tracks] * $pitch} {
        lappend slots [list $x $name]
        set last $x
      }
    }
  }
  set slots [lsort -integer -index 0 $slots]
  set order [dict get $region order]
  if {[llength $order] > [llength $slots]} {
    error "[llength $order] pins for [llength $slots] free tracks at [dict get $region begin] um"
  }
  set y [microns [[$::block getDieArea] yMin]]
  for {set i 0} {$i < [llength $order]} {incr i} {
    set name [lindex $order $i]
    if {$name ni $names} {
      error "pin plan names $name, which is no port"
    }
    lassign [lindex $slots [expr {int(($i + 0.5) * [llength $slots] / [llength $order])}]] x layer
    place_pin -pin_name $name -layer $layer -location [list [microns $x] $y] -force_to_die_boundary
  }
  puts "bottom [dict get $region begin]-[dict get $region end]: [llength $order] pins on [llength $slots] free tracks"
}

# Pins of a frozen interface
# Each signal pin takes the layer, shape and place that the extract of the
# frozen layout gives it, and every port must have exactly one.
proc place_frozen_pins {path} {
  set handle [open [need_file $path "frozen pin extract"]]
  set text [read $handle]
  close $handle
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
    error "no units in $path"
  }
  set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  # shapes in the layout's own units, absolute
  set scale [expr {double([$::block getDbUnitsPerMicron]) / $units}]
  set pins [dict create]
  foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline -- $pattern $text] {
    dict set pins [string map {\\ ""} $name] [list $layer \
      [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
      [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]]
  }
  set ports {}
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName]
    }
  }
  set missing {}
  foreach name $ports {
    if {![dict exists $pins $name]} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name [dict keys $pins] {
    if {$name ni $ports} {
      lappend extra $name
    }
  }
  if {[llength $missing] > 0 || [llength $extra] > 0} {
    error "frozen pins: ports without a pin [lrange $missing 0 4], pins without a port [lrange $extra 0 4]"
  }
  # The shapes are drawn as given, since the placer's pin command centres a
  # pin on the grid and would move an odd-sized shape by a nanometre.
  foreach name $ports {
    lassign [dict get $pins $name] layer x0 y0 x1 y1
    set bterm [$::block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$::tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
  }
  puts "[llength $ports] pins placed as in $path"
}

if {[dict exists $settings pins frozen]} {
  place_frozen_pins [dict get $settings pins frozen]
} else {
  # Each region takes the ports that its patterns find; no port may stay outside one.
  set placed {}
  set excludes {}
  foreach region [dict get $pin_plan regions] {
    set names {}
    foreach bterm [$block getBTerms] {
      set port [regsub {\[\d+\]$} [$bterm getName] ""]
      # a region may take some bits of a port only, named one by one
      if {[dict exists $region pins] ? [$bterm getName] in [dict get $region pins] : $port in [dict get $region ports]} {
        lappend names [$bterm getName]
      }
    }
    lappend placed {*}$names
    set edge [dict get $region edge]
    if {[dict exists $region order]} {
      if {$edge ne "bottom"} {
        error "pins in a fixed order are placed on the bottom edge only, not $edge"
      }
      place_in_order $region $names
      continue
    }
    set_io_pin_constraint -pin_names $names \
      -region $edge:[dict get $region begin]-[dict get $region end]
    puts "$edge [dict get $region begin]-[dict get $region end]: [llength $names] pins"

    # The placer's exclusions close the stretch on every layer of the edge.
    set begin [dbu [dict get $region begin]]
    set end [dbu [dict get $region end]]
    foreach layer [edge_layers $edge] {
      if {![dict exists $keepouts $layer]} {
        continue
      }
      foreach interval [dict get $keepouts $layer] {
        lassign $interval low high
        if {$high > $begin && $low < $end} {
          lappend excludes -exclude $edge:[microns $low]-[microns $high]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
      error "port [$bterm getName] has no pin region"
    }
  }

  place_pins -hor_layers [dict get $pin_plan horizontal_layers] \
    -ver_layers [dict get $pin_plan vertical_layers] \
    -min_distance [dict get $pin_plan pitch_tracks] -min_distance_in_tracks \
    -corner_avoidance 2 {*}$excludes
}

# No pin track within the keep-out of a strap on its layer
set crossed {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      set track [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      if {[kept_out [$layer getName] $track]} {
        lappend crossed [$bterm getName]
      }
    }
  }
}
if {[llength $crossed] > 0} {
  error "[llength $crossed] pins too near a supply strap on their layer: [lrange $crossed 0 9]"
}
save_stage pins
