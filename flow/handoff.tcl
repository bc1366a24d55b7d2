# Top-level views for chip integration: LEF and one corner's timing model
source [file join [file dirname [info script]] setup.tcl]

# the layout to hand off, when it is not the level's own (a top with an ECO)
set build_dir [env_or LAYOUT_DIR $build_dir]

# One corner a session, so that no view mixes corners
set corner [env_or CORNER ss]
load_stage final 1 $corner
# no driving cell on the ports, or the clock port's driver lands in every arc
set ::port_drivers 0
set ::clock_tree_built 1
read_constraints
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set out [file join $build_dir handoff]
file mkdir $out
write_timing_model -corner $corner -library_name ${module}_$corner $out/${module}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$module.lef
}
