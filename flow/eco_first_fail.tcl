# Metal-only ECO on the routed top: first-failure capture and the metal revision
source [file join [file dirname [info script]] setup.tcl]

set eco_dir [need_file [env_or ECO_DIR ""] "ECO folder (ECO_DIR)"]
set report_dir $eco_dir/reports
file mkdir $report_dir

load_stage final 1
read_constraints
set_wire_values
apply_tree_constraints

# The release as it stands: every cell's master, place and orientation
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ---------------------------------------------------------------- lookups

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc net {name} {
  set found [$::block findNet $name]
  if {$found eq "NULL"} {
    error "eco: no net $name"
  }
  return $found
}

proc pin {inst_name pin_name} {
  set iterm [[instance $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin_name on $inst_name"
  }
  return $iterm
}

# The netlist must still be the one that the change was mapped on.
proc expect_net {inst_name pin_name net_name} {
  set found [[pin $inst_name $pin_name] getNet]
  set name [expr {$found eq "NULL" ? "nothing" : [$found getName]}]
  if {$name ne $net_name} {
    error "eco: $inst_name/$pin_name is on $name, not $net_name"
  }
}

# Every net whose connections change is rerouted, so it is listed here.
set changed [dict create]
proc touch {net} {
  dict set ::changed [$net getName] 1
}

proc reconnect {inst_name pin_name net} {
  set iterm [pin $inst_name $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set created [odb::dbNet_create $::block $name]
  $created setSigType SIGNAL
  touch $created
  return $created
}

# A spare takes part only while every input is still on its island's tie net.
proc take_spare {name master} {
  set inst [instance $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: $name is [[$inst getMaster] getName], not $master"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_tie_*_low [[$iterm getNet] getName]])} {
      error "eco: $name/[[$iterm getMTerm] getName] is not tied, the spare is in use"
    }
  }
  # the flow keeps spares and their tie nets out of repair's reach
  $inst setDoNotTouch false
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch false
    }
  }
  return $inst
}

# ---------------------------------------------------------------- the nets that change

# In the release, the index and valid bit of ECC_LAST_FAIL load through two
# nets of u_core_ctl: _1244_ is "detection and no reset" (the load term of
# every bit, buffered to net8894) and _1217_ is "no detection and no reset"
# (the hold term, buffered to net8712). The clear is request_edge[3] (_0447_),
# and net1527 is the synchronized core reset, high when running. The nets
# that carry the clear and the reset further on are wired up to M5 and M6,
# so the change taps these two, which stay on M1 to M4.
set detect [net u_core_ctl/_1244_]
set hold [net u_core_ctl/_1217_]
set clear [net u_core_ctl/_0447_]
set running [net net1527]
set valid_n [net u_core_ctl/_0401_]
expect_net u_core_ctl/_2411_ Y u_core_ctl/_1244_
expect_net u_core_ctl/_2384_ Y u_core_ctl/_1217_
expect_net u_core_ctl/load_slew9000 A u_core_ctl/_1244_
expect_net u_core_ctl/load_slew8818 A u_core_ctl/_1217_
expect_net u_core_ctl/_1419_ Y u_core_ctl/_0447_
expect_net u_core_ctl/load_slew9220 A u_core_ctl/_0447_
expect_net u_rst_sync_core/rebuffer1527 Y net1527
expect_net {u_core_ctl/last_fail_valid$_SDFFE_PP0P_} QN u_core_ctl/_0401_
expect_net u_core_ctl/_2479_ A1 _1042_

# The ID read: _0522_ decodes a read of address 0x000, and _0420_ is bit 0 of
# the read multiplexer, which the response register takes through B2.
set id_read [net u_ctl_port/_0522_]
set read_bit0 [net u_ctl_port/_0420_]
expect_net u_ctl_port/_1491_ Y u_ctl_port/_0522_
expect_net u_ctl_port/_1366_ Y u_ctl_port/_0420_
expect_net u_ctl_port/_1367_ B2 u_ctl_port/_0420_

# ---------------------------------------------------------------- logic on the spares

# Island spare_12 is the nearest to the clear's driver, the ECC_LAST_FAIL
# flops and the read multiplexer (about 37 um). The two terms go back over
# that distance to 13 loads, so they leave the island through the INVx2 and
# the BUFx2, and the rest is mapped onto its NOR2 and NAND2 gates.
set island spare_12
take_spare ${island}_3 NAND2x1_ASAP7_75t_R
take_spare ${island}_4 NAND2x1_ASAP7_75t_R
take_spare ${island}_5 NAND2x1_ASAP7_75t_R
take_spare ${island}_6 NOR2x1_ASAP7_75t_R
take_spare ${island}_7 NOR2x1_ASAP7_75t_R
take_spare ${island}_8 NOR2x1_ASAP7_75t_R
take_spare ${island}_14 INVx2_ASAP7_75t_R
take_spare ${island}_15 INVx2_ASAP7_75t_R
take_spare ${island}_16 BUFx2_ASAP7_75t_R

# valid and no clear
set keep_valid [new_net u_core_ctl/first_fail_keep_valid]
reconnect ${island}_6 A $valid_n
reconnect ${island}_6 B $clear
reconnect ${island}_6 Y $keep_valid

# not valid, or the clear: the register may take a detection
set open [new_net u_core_ctl/first_fail_open]
reconnect ${island}_14 A $keep_valid
reconnect ${island}_14 Y $open

# load term: no reset, and a detection that the register may take
set load_n [new_net u_core_ctl/first_fail_load_n]
reconnect ${island}_4 A $detect
reconnect ${island}_4 B $open
reconnect ${island}_4 Y $load_n
set load [new_net u_core_ctl/first_fail_load]
reconnect ${island}_15 A $load_n
reconnect ${island}_15 Y $load

# hold term: no reset, and no detection that the register may take
set reset [new_net u_core_ctl/first_fail_reset]
reconnect ${island}_3 A $running
reconnect ${island}_3 B $running
reconnect ${island}_3 Y $reset
set keep_local [new_net u_core_ctl/first_fail_keep_local]
reconnect ${island}_7 A $load
reconnect ${island}_7 B $reset
reconnect ${island}_7 Y $keep_local
set keep [new_net u_core_ctl/first_fail_keep]
reconnect ${island}_16 A $keep_local
reconnect ${island}_16 Y $keep

# Every load of the two terms moves to the new ones, the buffers included,
# so the valid bit's own load term becomes "detection, or valid and no clear"
# once its hold input takes keep_valid.
foreach iterm [$hold getITerms] {
  if {[$iterm isInputSignal]} {
    reconnect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $keep
  }
}
foreach iterm [$detect getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "${island}_4"} {
    reconnect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $load
  }
}
reconnect u_core_ctl/_2479_ A1 $keep_valid

# ID bit 0: the read multiplexer's bit 0 or a read of address 0x000, with a
# NAND2 of joined inputs as the inverter
set id_bit_n [new_net u_ctl_port/id_revision_n]
reconnect ${island}_8 A $read_bit0
reconnect ${island}_8 B $id_read
reconnect ${island}_8 Y $id_bit_n
set read_value0 [new_net u_ctl_port/read_value0]
reconnect ${island}_5 A $id_bit_n
reconnect ${island}_5 B $id_bit_n
reconnect ${island}_5 Y $read_value0
reconnect u_ctl_port/_1367_ B2 $read_value0

# The emptied hold net keeps its driver alone, as dead logic in the base.
foreach name [dict keys $changed] {
  set changed_net [net $name]
  set loads 0
  foreach iterm [$changed_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  puts "eco: changed net $name, [llength [$changed_net getITerms]] pins, $loads loads"
}

# ---------------------------------------------------------------- checks of the base

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $before]} {
  error "eco: $moved cells added, moved or changed"
}

# ---------------------------------------------------------------- held wires

# The changed nets lose their wiring, and the patched DEF and netlist are
# written before anything else touches the database.
foreach name [dict keys $changed] {
  set wire [[net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $eco_dir/changed_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] "\n"]
close $handle
write_def $eco_dir/patched.def
write_verilog -remove_cells [dict get $settings finish physical_cells] $eco_dir/final.v

# Every other net becomes a special net that holds its own shapes, so the
# router sees it as fixed metal and can neither move nor reroute it.
set held 0
set shape [odb::dbShape]
foreach held_net [$block getNets] {
  if {[$held_net isSpecial] || [dict exists $changed [$held_net getName]]} {
    continue
  }
  set wire [$held_net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $held_net FIXED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      # the shape is the via's box, placed at the via's origin
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $held_net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring, [dict size $changed] changed nets to route"

# ---------------------------------------------------------------- route the changed nets

# The changed nets are routed alone, on M2 to M4 with M1 for pin access, so
# that M5 and above keep every shape.
set eco_bottom M2
set eco_top M4
set_routing_layers -signal $eco_bottom-$eco_top
utl::teeStringBegin
global_route -congestion_report_file $report_dir/eco_congestion.rpt -verbose
set global_log [utl::teeStringEnd]
set overflow [route_overflow $global_log]
if {$overflow > 0} {
  error "eco: global route ends with $overflow of overflow, see $report_dir/eco_congestion.rpt"
}
detailed_route -output_drc $report_dir/eco_route.drc.rpt -bottom_routing_layer $eco_bottom \
  -top_routing_layer $eco_top -verbose 1
write_def $eco_dir/routed_changed.def
puts "eco: global route overflow $overflow"
