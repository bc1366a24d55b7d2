# The ECO'd top from its spliced DEF: checks, parasitics and reports
source [file join [file dirname [info script]] setup.tcl]

set eco_dir [need_file [env_or ECO_DIR ""] "ECO folder (ECO_DIR)"]
set report_dir $eco_dir/reports
file mkdir $report_dir

read_technology
read_def [need_file $eco_dir/final.def "spliced DEF"]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
read_libraries
apply_dont_use
read_constraints
set_wire_values
apply_tree_constraints

# Final checks on the whole die. The spares' record of the base no longer
# holds, since the change uses some of them, so the project's spare inventory
# judges them instead.
check_placement -verbose -report_file_name $report_dir/eco_final.placement.rpt
check_macros
check_supplies
set markers [router_markers eco_final]
set antennas [check_antennas -report_file $report_dir/eco_final.antenna.rpt]
if {$markers > 0 || $antennas > 0} {
  error "eco: $markers router markers, $antennas antenna violations"
}

# The database is written before extraction, which drops the router's patches.
write_db $eco_dir/final.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
report_stage eco_final [list "router markers $markers" "antenna violations $antennas" \
  "limit violations [limit_violations]" "fill cells [count_fillers]"]
report_clock_tree eco_final
