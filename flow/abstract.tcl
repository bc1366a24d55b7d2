# Partition views for the top: LEF and one corner's timing model
source [file join [file dirname [info script]] setup.tcl]

# One corner a session, so that no view mixes corners
set corner [env_or CORNER ss]
load_stage [env_or ABSTRACT_STAGE place] 1 $corner
# no driving cell on the ports, or the clock port's driver lands in every arc
set ::port_drivers 0
read_constraints
set_wire_values
estimate_parasitics -placement

write_timing_model -corner $corner -library_name ${level}_$corner $build_dir/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
