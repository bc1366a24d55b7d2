# Tap and end cells
source [file join [file dirname [info script]] setup.tcl]

load_stage macros
set halo [dict get $plan halo_um]
set tap [dict get $settings taps master]

# Tap at both row ends too, because rows stop at the macros' halos and the
# kit counts the distance along each well.
tapcell -distance [dict get $settings taps distance_um] \
  -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $halo -halo_width_y $halo

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap} {
    incr count
  }
}
puts "taps: $count cells, [llength [$block getRows]] row pieces"
save_stage taps
