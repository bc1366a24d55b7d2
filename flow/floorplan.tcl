# Die, rows and tracks
source [file join [file dirname [info script]] setup.tcl]

read_technology
read_verilog [need_file [env_or NETLIST build/$level/synth/$module.v] "netlist (NETLIST)"]
link_design $module
set block [ord::get_db_block]

# A box for the partition, the L polygon for the top. The notch is outside
# the die, so rows, pins and grid never reach it.
set outline [concat {*}[dict get $plan die]]
set core [expr {[dict exists $plan core] ? [concat {*}[dict get $plan core]] : $outline}]
initialize_floorplan -die_area $outline -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set die [$block getDieArea]
puts [format "die %.3f x %.3f um, %d rows" [microns [$die dx]] [microns [$die dy]] [llength [$block getRows]]]
save_stage floorplan
