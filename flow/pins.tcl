# Pin placement
source [file join [file dirname [info script]] setup.tcl]

load_stage taps
source [need_file $build_dir/pins.tcl "pin plan (flow/pins.py)"]

# Each region takes the ports that its patterns find; no port may stay outside one.
set placed {}
foreach region [dict get $pin_plan regions] {
  set names {}
  foreach bterm [$block getBTerms] {
    set port [regsub {\[\d+\]$} [$bterm getName] ""]
    if {$port in [dict get $region ports]} {
      lappend names [$bterm getName]
    }
  }
  set edge [dict get $region edge]
  lappend placed {*}$names
  if {[dict exists $region positions]} {
    foreach position [dict get $region positions] {
      lassign $position name x
      if {$name ni $names} {
        error "pin plan names $name, which is no port"
      }
      place_pin -pin_name $name -layer [dict get $region layer] -location [list $x 0] -force_to_die_boundary
    }
    puts "$edge: [llength [dict get $region positions]] pins placed by the plan"
    continue
  }
  set_io_pin_constraint -pin_names $names \
    -region $edge:[dict get $region begin]-[dict get $region end]
  puts "$edge [dict get $region begin]-[dict get $region end]: [llength $names] pins"
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] has no pin region"
  }
}

place_pins -hor_layers [dict get $pin_plan horizontal_layers] \
  -ver_layers [dict get $pin_plan vertical_layers] \
  -min_distance [dict get $pin_plan pitch_tracks] -min_distance_in_tracks \
  -corner_avoidance 2
save_stage pins
