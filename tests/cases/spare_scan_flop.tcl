# A scan flop with tied inputs beside the first placed scan flop, named
# outside the spare prefix
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {[string match SDFHx1_* [[$inst getMaster] getName]]} {
    set neighbour $inst
    break
  }
}
set flop [odb::dbInst_create $block [$neighbour getMaster] extra_0_0]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] extra_0_0_tie]
set net [odb::dbNet_create $block extra_0_0_tie_low]
[$tie findITerm L] connect $net
foreach pin {CLK D SI SE} {
  [$flop findITerm $pin] connect $net
}
foreach inst [list $flop $tie] {
  $inst setLocation {*}[$neighbour getLocation]
  $inst setPlacementStatus PLACED
}
global_connect
write_db $::env(OUT)
