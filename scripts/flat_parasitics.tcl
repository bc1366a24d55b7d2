# Netlist and parasitics of one level, for the flat timing run
set database $::env(DATABASE)
set out $::env(OUT)
set corners {ss tt ff}
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir $out

if {![file readable $database]} {
  error "missing database '$database'"
}
read_db $database
set block [ord::get_db_block]

# Physical-only cells stay out of the netlist
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if {[string match CORE_SPACER* $type] || [string match *WELLTAP* $type] || [string match *TAPCELL* $master]
      || [string match FILLER* $master] || [string match DECAP* $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $out/netlist.v

# Clock tree state
# Before the tree is built the clock port drives every register of the level
# directly, so a port net with more than 64 loads means ideal clocks.
set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
set tree [expr {$clock_loads > 64 ? "absent" : "built"}]

# Parasitics, extracted when the level is routed and estimated otherwise
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
define_corners {*}$corners
if {$routed} {
  set_extraction_rules_file $rules
  extract_parasitics -ext_model_file $rules
  foreach corner $corners {
    write_spef $out/$corner.spef
  }
  set source extracted
} else {
  # The kit's wire values are in library units, so a library comes first.
  foreach {corner kit_corner} {ss SS tt TT ff FF} {
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib.gz
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $out/parasitics.spef
  foreach corner $corners {
    file rename -force $out/parasitics_$corner.spef $out/$corner.spef
  }
  set source "estimated from placement"
}

set handle [open $out/state.txt w]
puts $handle "database $database"
puts $handle "parasitics $source"
puts $handle "clock_tree $tree ($clock_loads loads on the clk port net)"
close $handle
puts [exec cat $out/state.txt]
