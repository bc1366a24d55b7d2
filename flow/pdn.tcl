# Power grid
source [file join [file dirname [info script]] setup.tcl]

load_stage taps
set pdn [dict get $settings pdn]

foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    set supply [odb::dbNet_create $block $net]
    $supply setSpecial
    $supply setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and the cell-level straps, cut around the macros and partitions
define_pdn_grid -name core -voltage_domains CORE -pins [dict get $pdn pin_layer]
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The strap sizes are settings, because the pin plan reserves room for them.
foreach layer [dict get $pdn strap_layers] {
  set strap [dict get $pdn straps $layer]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {[top_level]} {
  # Top mesh. M7 runs over the partitions and ties into their M6 pins;
  # the kit's default via arrays on V6 and V8 break the cut spacing rules.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # A halo above and below the partitions keeps the top's M5 strap ends clear
  # of the pins of a partition that faces the channel from above.
  set partition_halo [expr {[dict exists $pdn partition_halo_um] ? [dict get $pdn partition_halo_um] : {0 0 0 0}}]
  define_pdn_grid -name partitions -macro -cells [dict get $plan partition_master] \
    -voltage_domains CORE -halo $partition_halo
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

# M5 straps cross the macros' M4 supply pins
define_pdn_grid -name macros -macro -cells [dict get $plan macro_master] \
  -voltage_domains CORE -halo [dict get $plan halo_um]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supplies
save_stage pdn
