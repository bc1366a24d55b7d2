# Macro placement
source [file join [file dirname [info script]] setup.tcl]

load_stage scan_swap

proc place_slot {inst slot} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list [dict get $slot x] [dict get $slot y]] \
    -orientation [dict get $slot orientation]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dx [expr {abs([microns [$box xMin]] - [dict get $slot x])}]
  set dy [expr {abs([microns [$box yMin]] - [dict get $slot y])}]
  puts [format "%-40s %s at %.3f %.3f (moved %.3f %.3f to the tracks)" $name [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] $dx $dy]
  if {$dx > 0.1 || $dy > 0.1} {
    error "$name left its slot by more than 0.1 um"
  }
}

# Partitions at the top
if {[dict exists $plan partitions]} {
  set blocks [find_indexed [dict get $plan partition_master] [dict get $settings floorplan partition_pattern]]
  if {[dict size $blocks] != [llength [dict get $plan partitions]]} {
    error "found [dict size $blocks] partitions, the plan has [llength [dict get $plan partitions]]"
  }
  foreach slot [dict get $plan partitions] {
    place_slot [dict get $blocks [dict get $slot index]] $slot
  }
}

# SRAMs or FIFO macros, matched to their slots by the index in their names
set pattern [expr {[dict exists $settings macros bank_pattern] ?
  [dict get $settings macros bank_pattern] : [dict get $settings macros index_pattern]}]
set macros [find_indexed [dict get $plan macro_master] $pattern]
if {[dict size $macros] != [llength [dict get $plan macros]]} {
  error "found [dict size $macros] [dict get $plan macro_master], the plan has [llength [dict get $plan macros]]"
}
foreach slot [dict get $plan macros] {
  set key [expr {[dict exists $slot bank] ? [dict get $slot bank] : [dict get $slot index]}]
  place_slot [dict get $macros $key] $slot
}

# Room for hold buffers in front of the pins. Global placement keeps these
# strips free, and repair and legalization may use them later.
foreach slot [dict get $plan macros] {
  create_blockage -region [dict get $slot hold_room] -soft
}

# Bank regions, filled by the instances whose names carry the bank index
if {[dict exists $settings macros bank_pattern]} {
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp -- [dict get $settings macros bank_pattern] [string map {\\ ""} [$inst getName]] -> bank]
        && ![[$inst getMaster] isBlock]} {
      dict lappend members $bank $inst
    }
  }
  foreach slot [dict get $plan macros] {
    set bank [dict get $slot bank]
    set region [odb::dbRegion_create $block bank$bank]
    $region setRegionType INCLUSIVE
    lassign [lmap value [dict get $slot region] {dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region bank$bank]
    foreach inst [dict get $members $bank] {
      $group addInst $inst
    }
    puts "region bank$bank: [llength [dict get $members $bank]] cells"
  }
}

# The channels between the partitions are left to repair, for the buffers
# on the wires from the south pins.
if {[dict exists $plan channels]} {
  foreach channel [dict get $plan channels] {
    create_blockage -region $channel -soft
  }
}

check_macros
save_stage macros
