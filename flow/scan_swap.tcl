# Scan flops in place of plain ones
source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan
set db [ord::get_db]
set exclude [dict get $settings scan exclude_pattern]
read_dont_use

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "no scan_en port"
}
set scan_enable [$scan_port getNet]

# The kit's SDFH has QN only, like DFFHQN, so each flop keeps its polarity.
# Its SI input joins the D net until the chains are stitched, which keeps
# every pin driven for the first placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp -- $exclude $name]} {
    incr kept
    continue
  }
  set twin_name SDFHx${drive}_ASAP7_75t_$vt
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for $name"
  }
  if {[barred $twin_name]} {
    error "scan twin $twin_name is not on the cell list"
  }

  set nets [dict create]
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets D]
  incr swapped
}

puts "scan swap: $swapped flops swapped, $kept left off the chains"
save_stage scan_swap
