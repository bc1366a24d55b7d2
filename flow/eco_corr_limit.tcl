# Functional ECO on the routed top: the corrected-error limit in u_ctl_port
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_restitch.tcl]

set eco_dir [need_file [env_or ECO_DIR ""] "ECO folder (ECO_DIR)"]
set report_dir $eco_dir/reports
file mkdir $report_dir
source [need_file [env_or PATCH ""] "ECO patch (PATCH)"]
set instance u_ctl_port
set prefix $instance/eco_

load_stage final 1
set_wire_values
set_routing_layers -signal [dict get $settings routing signal_layers] \
  -clock [dict get $settings routing clock_layers]
set route [dict get $settings route]
set rules $platform_dir/rcx_patterns.rules
apply_tree_constraints
set fillers [dict get $settings finish fillers]
# The release's global route kept a tenth of M2 to M6 back for detailed
# routing. The channel above the partitions, where the new cells sit, is
# filled to that reserve, so the ECO's nets may take the whole capacity. Even
# so the global router counts a few dozen edges over it there, and detailed
# routing is the judge: the stage fails on any marker it leaves.
foreach {layer adjustment} [dict get $route layer_adjustments] {
  set_global_routing_layer_adjustment $layer 0.0
}

# The release as it stands: every cell's place, every wire's extent
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [list [$wire getLength] [$wire count]]
}
set wires_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wires_before [$net getName] [wire_shape $net]
  }
}
# scan chains before any flop is added
set chains_before [trace_chains]

extract_parasitics -for_timing -ext_model_file $rules
report_stage eco_start
report_clock_tree eco_start

# ---------------------------------------------------------------- logic

set db [ord::get_db]
proc master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  if {[barred $name]} {
    error "$name is not on the cell list"
  }
  return $master
}

# Nets of the patch: new ones, or found where the release has them
set nets [dict create]
foreach entry $eco_nets {
  lassign $entry name kind where pin
  switch $kind {
    new {
      if {[$block findNet $name] ne "NULL"} {
        error "net $name already exists"
      }
      set net [odb::dbNet_create $block $name]
    }
    register {
      set inst [$block findInst $where]
      if {$inst eq "NULL"} {
        error "no released register $where for $name"
      }
      set net [[$inst findITerm QN] getNet]
    }
    load {
      set inst [$block findInst $where]
      if {$inst eq "NULL"} {
        error "no released gate $where for $name"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set bterm [$block findBTerm $where]
      if {$bterm eq "NULL"} {
        error "no port $where for $name"
      }
      set net [$bterm getNet]
    }
    default {
      error "unknown net kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "the release has no net for $name ($kind $where $pin)"
  }
  dict set nets $name $net
}

proc add_cell {name master_name connections} {
  if {[$::block findInst $name] ne "NULL"} {
    error "cell $name already exists"
  }
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::added $inst
  return $inst
}

set added {}
foreach entry $eco_gates {
  lassign $entry name master_name connections
  set pins {}
  foreach {pin net} $connections {
    lappend pins $pin [dict get $nets $net]
  }
  add_cell $name $master_name $pins
}

# New registers as scan flops, with the clock and chain joined below
set any_flop [lindex [find_instances "^$instance/write_value"] 0]
set scan_enable [[$any_flop findITerm SE] getNet]
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master_name connections
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    error "register $name is a $master_name"
  }
  set pins [list QN [dict get $nets [dict get $connections QN]] SE $scan_enable]
  if {[dict exists $connections D]} {
    lappend pins D [dict get $nets [dict get $connections D]]
  }
  set flop [add_cell $name SDFHx${drive}_ASAP7_75t_$vt $pins]
  lappend new_flops $flop
}

# Released registers whose next state changes. Each keeps its cone, and the
# new case is added at its D pin: a read of ECC_CORR_LIMIT returns the limit
# with OKAY, bit 1 of IRQ_ENABLE and IRQ_STATUS reads back, a write to
# ECC_CORR_LIMIT is answered OKAY, and irq also follows the limit bit.
proc register {name} {
  set inst [$::block findInst $::instance/$name]
  if {$inst eq "NULL"} {
    error "no register $::instance/$name"
  }
  return $inst
}
proc stored {name} {
  return [[[register $name] findITerm QN] getNet]
}
proc gate {master_name inputs} {
  set name $::prefix[incr ::gate_count]
  set net [odb::dbNet_create $::block ${name}_y]
  set pins {}
  foreach {pin input} $inputs {
    lappend pins $pin $input
  }
  add_cell $name $master_name [concat $pins [list Y $net]]
  return $net
}
set gate_count 0
set reset [dict get $nets ctl_rst_n]

# address decode from the address registers, whose QN holds the inverse
proc address_decode {register} {
  for {set bit 0} {$bit < 12} {incr bit} {
    set q($bit) [stored "$register\\\[$bit\\\]\$_SDFFE_PP0P_"]
  }
  # bits 11 to 6, 4, 1 and 0 are zero and bit 5 is one in 0x020, 0x024 and 0x028
  set high [gate AND4x1_ASAP7_75t_R [list A $q(11) B $q(10) C $q(9) D $q(8)]]
  set low [gate AND5x1_ASAP7_75t_R [list A $q(7) B $q(6) C $q(4) D $q(1) E $q(0)]]
  set bit5 [gate INVx1_ASAP7_75t_R [list A $q(5)]]
  set common [gate AND3x1_ASAP7_75t_R [list A $high B $low C $bit5]]
  return [list $common $q(3) $q(2)]
}

# reads
lassign [address_decode read_address] read_common read_q3 read_q2
set read_pending [gate INVx1_ASAP7_75t_R [list A [stored {read_pending$_SDFFE_PP0P_}]]]
set read_now [gate AND3x1_ASAP7_75t_R [list A $read_common B $read_pending C $reset]]
set read_bit3 [gate INVx1_ASAP7_75t_R [list A $read_q3]]
set read_bit2 [gate INVx1_ASAP7_75t_R [list A $read_q2]]
set read_limit_n [gate NAND3x1_ASAP7_75t_R [list A $read_now B $read_bit3 C $read_q2]]
set read_enable [gate AND3x1_ASAP7_75t_R [list A $read_now B $read_q3 C $read_q2]]
set read_status [gate AND3x1_ASAP7_75t_R [list A $read_now B $read_q3 C $read_bit2]]

set limit_enable_q [[[lindex [find_instances "^$instance/limit_enable\\\$"] 0] findITerm QN] getNet]
set limit_status_q [[[lindex [find_instances "^$instance/limit_status\\\$"] 0] findITerm QN] getNet]
set limit_enable [gate INVx1_ASAP7_75t_R [list A $limit_enable_q]]
set limit_status [gate INVx1_ASAP7_75t_R [list A $limit_status_q]]
set bit1_extra [gate AO22x1_ASAP7_75t_R [list A1 $read_enable A2 $limit_enable B1 $read_status B2 $limit_status]]

for {set bit 0} {$bit < 32} {incr bit} {
  set flop [register "s_axi_rdata\\\[$bit\\\]\$_SDFFE_PP0P_"]
  set limit [[[lindex [find_instances "^$instance/corr_limit\\\[$bit\\\]\\\$"] 0] findITerm QN] getNet]
  set selected [gate NOR2x1_ASAP7_75t_R [list A $read_limit_n B $limit]]
  set d [$flop findITerm D]
  set old [$d getNet]
  $d disconnect
  if {$bit == 1} {
    $d connect [gate OR3x1_ASAP7_75t_R [list A $old B $selected C $bit1_extra]]
  } else {
    $d connect [gate OR2x2_ASAP7_75t_R [list A $old B $selected]]
  }
}
set flop [register {s_axi_rresp\[1\]$_SDFFE_PP0P_}]
set d [$flop findITerm D]
set old [$d getNet]
$d disconnect
$d connect [gate AND2x2_ASAP7_75t_R [list A $old B $read_limit_n]]

# writes
lassign [address_decode write_address] write_common write_q3 write_q2
set write_pending [gate INVx1_ASAP7_75t_R [list A [stored {write_pending$_SDFFE_PP0P_}]]]
set write_now [gate AND3x1_ASAP7_75t_R [list A $write_common B $write_pending C $reset]]
set write_bit3 [gate INVx1_ASAP7_75t_R [list A $write_q3]]
set write_limit_n [gate NAND3x1_ASAP7_75t_R [list A $write_now B $write_bit3 C $write_q2]]
set flop [register {s_axi_bresp\[1\]$_SDFFE_PP0P_}]
set d [$flop findITerm D]
set old [$d getNet]
$d disconnect
$d connect [gate AND2x2_ASAP7_75t_R [list A $old B $write_limit_n]]

# at_limit
# The resynthesized compare is a ripple of 16 complex gates, about 300 ps
# too slow for the one core cycle from the count to at_limit once placed in
# the channel. The stage builds it as a prefix tree instead: per bit, count
# above limit and count equal to limit, then five levels that merge pairs.
set compare_first [expr {$gate_count + 1}]
set greater {}
set equal {}
for {set bit 0} {$bit < 32} {incr bit} {
  set count [dict get $nets "corr_count\[$bit\]"]
  set limit [[[lindex [find_instances "^$instance/corr_limit\\\[$bit\\\]\\\$"] 0] findITerm QN] getNet]
  lappend greater [gate AND2x2_ASAP7_75t_R [list A $count B $limit]]
  lappend equal [gate XOR2x1_ASAP7_75t_R [list A $count B $limit]]
}
while {[llength $greater] > 1} {
  set next_greater {}
  set next_equal {}
  foreach {low_greater high_greater} $greater {low_equal high_equal} $equal {
    lappend next_greater [gate AO21x1_ASAP7_75t_R [list A1 $high_equal A2 $low_greater B $high_greater]]
    lappend next_equal [gate AND2x2_ASAP7_75t_R [list A $high_equal B $low_equal]]
  }
  set greater $next_greater
  set equal $next_equal
}
set at_or_above [gate OR2x2_ASAP7_75t_R [list A [lindex $greater 0] B [lindex $equal 0]]]

# a zero limit holds every QN high
set quads {}
for {set bit 0} {$bit < 32} {incr bit 4} {
  set inputs {}
  foreach pin {A B C D} offset {0 1 2 3} {
    set index [expr {$bit + $offset}]
    lappend inputs $pin [[[lindex [find_instances "^$instance/corr_limit\\\[$index\\\]\\\$"] 0] findITerm QN] getNet]
  }
  lappend quads [gate AND4x1_ASAP7_75t_R $inputs]
}
set zero_low [gate AND4x1_ASAP7_75t_R [list A [lindex $quads 0] B [lindex $quads 1] C [lindex $quads 2] D [lindex $quads 3]]]
set zero_high [gate AND4x1_ASAP7_75t_R [list A [lindex $quads 4] B [lindex $quads 5] C [lindex $quads 6] D [lindex $quads 7]]]
set limit_zero [gate AND2x2_ASAP7_75t_R [list A $zero_low B $zero_high]]

# a write to the limit with any strobe reads at_limit low
set strobes {}
foreach pin {A B C D} lane {0 1 2 3} {
  lappend strobes $pin [stored "write_strobes\\\[$lane\\\]\$_SDFFE_PP0P_"]
}
set no_strobe [gate AND4x1_ASAP7_75t_R $strobes]
set no_limit_write [gate OR2x2_ASAP7_75t_R [list A $write_limit_n B $no_strobe]]
set compare_n [gate NAND3x1_ASAP7_75t_R [list A $reset B $no_limit_write C $at_or_above]]
set at_limit_flop [lindex [find_instances "^$instance/at_limit\\\$"] 0]
[$at_limit_flop findITerm D] connect [gate NOR2x1_ASAP7_75t_R [list A $compare_n B $limit_zero]]
set compare_cells [list $at_limit_flop]
for {set index $compare_first} {$index <= $gate_count} {incr index} {
  lappend compare_cells [$block findInst $prefix$index]
}
foreach inst [find_instances "^$instance/corr_limit\\\["] {
  lappend compare_cells $inst
}

# interrupt
set limit_irq [gate NOR2x1_ASAP7_75t_R [list A $limit_enable_q B $limit_status_q]]
set flop [register {irq$_SDFF_PP0_}]
set d [$flop findITerm D]
set old [$d getNet]
$d disconnect
$d connect [gate AO21x1_ASAP7_75t_R [list A1 $reset A2 $limit_irq B $old]]

puts "eco: [llength $added] cells of logic, [llength $new_flops] of them registers"

# ---------------------------------------------------------------- placement

# Each new cell starts at the mean of the cells and ports it connects to,
# repeated so that chains of new cells settle between their ends.
set is_new [dict create]
foreach inst $added {
  dict set is_new [$inst getName] 1
}
proc anchor {iterm} {
  return [pin_location $iterm]
}
set position [dict create]
foreach inst $added {
  dict set position [$inst getName] {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $scan_enable} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $is_new [$other_inst getName]]} {
          set point [dict get $position [$other_inst getName]]
          if {$point eq ""} {
            continue
          }
        } else {
          set point [anchor $other]
        }
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] > 0} {
      dict set position [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}

# The compare, the limit registers and at_limit start beside the count's
# registers, whose paths into at_limit have one core cycle. Left to the mean
# of their pins, the limit registers settled between the write data in the
# west and the read data, and the compare's wires took the router's
# crosstalk buffers, up to 350 ps in all.
set sum_x 0
set sum_y 0
set count_flops [find_instances {^u_core_ctl/corr_count\[}]
foreach inst $count_flops {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set count_place [list [expr {$sum_x / [llength $count_flops]}] [expr {$sum_y / [llength $count_flops]}]]
foreach inst $compare_cells {
  dict set position [$inst getName] $count_place
}
puts "eco: [llength $compare_cells] cells of the compare start at [format %.1f [microns [lindex $count_place 0]]] [format %.1f [microns [lindex $count_place 1]]] um"

# ---------------------------------------------------------------- scan

# The new flops join the control chain after its flop nearest to them, in a
# nearest-neighbour walk. The released link after that flop, with any hold
# buffers on it, now feeds the first new flop.
set control_chain ""
set most 0
dict for {port members} $chains_before {
  set count [llength [lsearch -all -glob [lmap inst $members {$inst getName}] $instance/*]]
  if {$count > $most} {
    set most $count
    set control_chain $port
  }
}
if {$control_chain eq ""} {
  error "no scan chain holds flops of $instance"
}

# ---------------------------------------------------------------- ports

# The write data bits 31 to 17 now have loads, and get port buffers as the
# others did when the tree was built.
set before_ports [llength $added]
foreach inst [$block getInsts] {
  set is_old [dict exists $before [$inst getName]]
  if {!$is_old && ![dict exists $is_new [$inst getName]]} {
    error "unexpected new cell [$inst getName]"
  }
}
buffer_bare_ports [dict get $settings cts port_buffer]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![dict exists $is_new [$inst getName]]} {
    lappend added $inst
    dict set is_new [$inst getName] 1
    dict set position [$inst getName] [$inst getLocation]
  }
}
puts "eco: [expr {[llength $added] - $before_ports}] port buffers"

# ---------------------------------------------------------------- legalization

# Fill is taken out around each new cell's place, and the new cells are
# legalized into the gaps with every released cell locked.
set bucket_size [dbu 2.0]
proc bucket {x y} {
  return [list [expr {$y / $::bucket_size}] [expr {$x / $::bucket_size}]]
}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
# a place over a macro moves to the nearest of its edges
proc off_blocks {x y} {
  foreach box $::blocks {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set margin [dbu 1.0]
      set choices [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
      lassign [lindex [lsort -integer -index 0 $choices] 0] -> x y
    }
  }
  return [list $x $y]
}

# Row area and cell area in squares of 2 um. Each new cell goes to the
# square within 40 um that costs least: its distance in um plus 40 um for a
# full square, scaled by the square's density with the cell. No square goes
# above 60%. Packed into the gaps next to their drivers (a limit of 0.85),
# the new cells left the detailed router about 2,000 markers in the channel
# above P1. The cost draws them into the empty channel between P1 and P2,
# beside the count's registers, where the channel above is at 56% to 67%.
set density_limit 0.6
set density_weight 40.0
set fill_buckets [dict create]
set row_area [dict create]
set cell_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $is_new [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [bucket $x $y]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  dict incr row_area $key [expr {round($area)}]
  if {[$master getType] eq "CORE_SPACER"} {
    dict lappend fill_buckets $key $inst
  } else {
    dict incr cell_area $key [expr {round($area)}]
  }
}
proc free_square {x y area} {
  lassign [bucket $x $y] row column
  set best ""
  set best_cost 0
  for {set r [expr {$row - 20}]} {$r <= $row + 20} {incr r} {
    for {set c [expr {$column - 20}]} {$c <= $column + 20} {incr c} {
      set key [list $r $c]
      if {![dict exists $::row_area $key] || ![dict exists $::fill_buckets $key]} {
        continue
      }
      set rows [dict get $::row_area $key]
      set used [expr {([dict exists $::cell_area $key] ? [dict get $::cell_area $key] : 0) + $area}]
      if {$used > $::density_limit * $rows} {
        continue
      }
      set cost [expr {2.0 * (abs($r - $row) + abs($c - $column)) + $::density_weight * $used / $rows}]
      if {$best eq "" || $cost < $best_cost} {
        set best $key
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "no square below the density limit within 40 um of [microns $x] [microns $y]"
  }
  dict incr ::cell_area $best [expr {round($area)}]
  return $best
}

set fill_removed 0
set chosen [dict create]
foreach inst $added {
  set master [$inst getMaster]
  lassign [off_blocks {*}[dict get $position [$inst getName]]] x y
  set key [free_square $x $y [expr {double([$master getWidth]) * [$master getHeight]}]]
  dict set chosen $key 1
  lassign $key row column
  set x [expr {$column * $bucket_size + $bucket_size / 2}]
  set y [expr {$row * $bucket_size + $bucket_size / 2}]
  dict set position [$inst getName] [list $x $y]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}
foreach key [dict keys $chosen] {
  foreach filler [dict get $fill_buckets $key] {
    odb::dbInst_destroy $filler
    incr fill_removed
  }
  dict unset fill_buckets $key
}
puts "eco: new cells in [dict size $chosen] squares of 2 um"
puts "eco: $fill_removed fill cells removed"

# New cells keep a site free on each side, so that the crowded rows near the
# control port keep room for their wires.
proc legalize {} {
  if {![info exists ::held]} {
    set ::held {}
    foreach inst [$::block getInsts] {
      if {![dict exists $::is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend ::held [$inst getName]
      }
    }
  }
  set padded {}
  foreach name [dict keys $::is_new] {
    set found [get_cells -quiet [string map {\\ ""} $name]]
    if {[llength $found] == 0} {
      error "legalize: the timer does not find $name"
    }
    lappend padded {*}$found
  }
  set_placement_padding -instances $padded -left 1 -right 1
  detailed_placement
}
legalize

set distance 0
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] lx ly
  set move [expr {abs($lx - $x + [[$inst getMaster] getWidth] / 2) + abs($ly - $y)}]
  if {$move > [dbu 10.0]} {
    puts "eco: [$inst getName] placed [format %.1f [microns $move]] um from its wanted place"
  }
  set distance [expr {max($distance, $move)}]
}
puts "eco: largest move from a cell's wanted place [format %.1f [microns $distance]] um"

# ---------------------------------------------------------------- scan, after placement

set members [dict get $chains_before $control_chain]
set sum_x 0
set sum_y 0
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set cx [expr {$sum_x / [llength $new_flops]}]
set cy [expr {$sum_y / [llength $new_flops]}]
set best -1
set best_distance 0
foreach inst [lrange $members 0 end-1] {
  lassign [$inst getLocation] x y
  set d [expr {abs($x - $cx) + abs($y - $cy)}]
  if {$best < 0 || $d < $best_distance} {
    set best [lsearch -exact $members $inst]
    set best_distance $d
  }
}
set after_flop [lindex $members $best]
set next_flop [lindex $members [expr {$best + 1}]]
set next_pin [$next_flop findITerm SI]
set link [$next_pin getNet]
$next_pin disconnect
lassign [$after_flop getLocation] x y
set order [walk_from $x $y $new_flops]
[[lindex $order 0] findITerm SI] connect $link
foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
  [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
}
$next_pin connect [[[lindex $order end] findITerm QN] getNet]
set chains_after [trace_chains]
if {[llength [dict get $chains_after $control_chain]] != [llength $members] + [llength $new_flops]} {
  error "the chain at $control_chain did not take the new flops"
}
dict for {port flops} $chains_before {
  if {$port ne $control_chain && [dict get $chains_after $port] ne $flops} {
    error "the chain at $port changed"
  }
}
puts "eco: [llength $new_flops] flops join the chain at $control_chain after [$after_flop getName], now [llength [dict get $chains_after $control_chain]] long"

# The chain report of the release, with the new length of that chain
set handle [open $build_dir/reports/scan_chains.rpt]
set report_lines [split [string trim [read $handle]] "\n"]
close $handle
set handle [open $report_dir/scan_chains.rpt w]
foreach line $report_lines {
  if {[regexp {^(chain \d+ clock \S+ (\S+) length )(\d+)$} $line -> head port length]} {
    if {![dict exists $chains_after $port] || [llength [dict get $chains_after $port]] != ($port eq $control_chain ? [llength [dict get $chains_after $port]] : $length)} {
      error "the released chain report does not match the layout at $port"
    }
    set line "$head[llength [dict get $chains_after $port]]"
  }
  puts $handle $line
}
close $handle

# ---------------------------------------------------------------- clock

# The new flops do not load the released leaves, which clock the port
# registers and the crossing within their bounds. Once placed, they are
# split along the longer side of their spread until each group spans at most
# 60 um, and each group gets a new leaf buffer (the tree's largest) at its
# middle, fed from the net above the nearest released leaf of the control
# port. The first trial's two BUFx6f leaves of 25 flops each left 16 clock
# pins at 116 ps of slew at TT, against the 60 ps limit.
proc split_flops {flops} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= [dbu 60.0] || [llength $flops] <= 4} {
    return [list $flops]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lmap item [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [$flop getLocation] $axis]}]] {lindex $item 0}]
  set half [expr {[llength $ordered] / 2}]
  return [concat [split_flops [lrange $ordered 0 [expr {$half - 1}]]] [split_flops [lrange $ordered $half end]]]
}

set leaf_count 0
set clock_cells {}
foreach group [split_flops $new_flops] {
  set sum_x 0
  set sum_y 0
  foreach flop $group {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  set leaf [nearest_leaf ctl_clk $x $y]
  set branch [branch_above $leaf 1]
  set leaf_master [lindex [dict get $settings cts buffers] end]
  set net [odb::dbNet_create $block ${prefix}ctl_clk_leaf[incr leaf_count]]
  $net setSigType CLOCK
  set buffer [add_cell ${prefix}ctl_clk_buffer$leaf_count $leaf_master [list A $branch Y $net]]
  dict set is_new [$buffer getName] 1
  lappend clock_cells $buffer
  foreach flop $group {
    [$flop findITerm CLK] connect $net
  }
  set key [free_square $x $y [expr {double([[$buffer getMaster] getWidth]) * [[$buffer getMaster] getHeight]}]]
  if {[dict exists $fill_buckets $key]} {
    foreach filler [dict get $fill_buckets $key] {
      odb::dbInst_destroy $filler
      incr fill_removed
    }
    dict unset fill_buckets $key
  }
  lassign $key row column
  $buffer setLocation [expr {$column * $bucket_size + $bucket_size / 2}] [expr {$row * $bucket_size + $bucket_size / 2}]
  $buffer setPlacementStatus PLACED
  puts "eco: leaf [$net getName] ($leaf_master) on [$branch getName], above [$leaf getName], [llength $group] flops"
}

# at_limit takes its clock through one delay buffer below its new leaf, about
# 25 ps late. The compare from the count has one core cycle and the 47 ps of
# crossing uncertainty, and without the delay it missed by 22 ps; the paths
# that at_limit starts have a whole ctl_clk cycle.
set at_limit_clock [$at_limit_flop findITerm CLK]
set leaf_net [$at_limit_clock getNet]
set late_net [odb::dbNet_create $block ${prefix}ctl_clk_late]
$late_net setSigType CLOCK
set late_buffer [add_cell ${prefix}ctl_clk_late_buffer [dict get $settings cts delay_buffer] [list A $leaf_net Y $late_net]]
dict set is_new [$late_buffer getName] 1
lappend clock_cells $late_buffer
$at_limit_clock disconnect
$at_limit_clock connect $late_net
lassign [$at_limit_flop getLocation] x y
set key [free_square $x $y [expr {double([[$late_buffer getMaster] getWidth]) * [[$late_buffer getMaster] getHeight]}]]
if {[dict exists $fill_buckets $key]} {
  foreach filler [dict get $fill_buckets $key] {
    odb::dbInst_destroy $filler
    incr fill_removed
  }
  dict unset fill_buckets $key
}
lassign $key row column
$late_buffer setLocation [expr {$column * $bucket_size + $bucket_size / 2}] [expr {$row * $bucket_size + $bucket_size / 2}]
$late_buffer setPlacementStatus PLACED
legalize

# ---------------------------------------------------------------- routing

# Wires of every net whose pins changed are routed anew. The router may also
# move neighbouring wires, and the count of nets whose wiring changed is
# reported at the end.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc route_changes {round reference} {
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $reference $name] && [dict get $reference $name] eq [cell_state $inst] && ![dict exists $::rewired $name]} {
      continue
    }
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $::report_dir/eco_congestion_$round.rpt -verbose
  set ::global_log [utl::teeStringEnd]
  set ::overflow [route_overflow $::global_log]
  puts "eco: round $round, [dict size $touched] nets routed anew, global route overflow $::overflow"
  detailed_route -output_drc $::report_dir/eco_route_$round.drc.rpt -bottom_routing_layer [dict get $::route bottom_layer] \
    -top_routing_layer [dict get $::route top_layer] -verbose 1
  set markers [router_markers eco_$round]
  if {$markers > 0} {
    error "eco: detailed route of round $round leaves $markers markers"
  }
  return [dict size $touched]
}

# released cells whose pins were rewired: the changed registers and the flop
# after the new chain links
set rewired [dict create]
foreach name [list [$next_flop getName]] {
  dict set rewired $name 1
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match ${prefix}* [$net getName]] && [dict exists $before [$inst getName]]} {
      dict set rewired [$inst getName] 1
    }
  }
}

global_route -start_incremental
set touched_first [route_changes placed $before]
set rewired [dict create]
extract_parasitics -for_timing -ext_model_file $rules
report_stage eco_routed

# ---------------------------------------------------------------- repair

# Repair runs on the extracted wires and changes only the patch: every
# released cell is dont_touch, so that repair sizes and buffers new cells and
# nets alone. Hold buffers that the new paths need are the ECO's own cells.
set untouched {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && ![$inst isDoNotTouch] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    $inst setDoNotTouch 1
    lappend untouched $inst
  }
}
set state_before_repair [dict create]
foreach inst [$block getInsts] {
  dict set state_before_repair [$inst getName] [cell_state $inst]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [dict get $settings repair setup_margin_ps]
repair_timing -hold -hold_margin [dict get $settings repair hold_margin_ps]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![dict exists $is_new [$inst getName]]} {
    dict set is_new [$inst getName] 1
  }
}
legalize
foreach inst $untouched {
  $inst setDoNotTouch 0
}
set touched_repair [route_changes repair $state_before_repair]
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend added $inst
  }
}

# ---------------------------------------------------------------- fill and checks

filler_placement -prefix ECO_FILLER_ $fillers
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
check_legal eco_corr_limit
set markers [router_markers eco_corr_limit]
set antennas [check_antennas -report_file $report_dir/eco_corr_limit.antenna.rpt]
set empty [empty_sites]

# released cells that moved or went, fill aside
set moved 0
set removed 0
dict for {name state} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![string match FILLER* [lindex $state 0]]} {
      incr removed
      puts "eco: removed $name"
    }
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $state} {
    incr moved
    puts "eco: moved or resized $name"
  }
}
set rerouted 0
dict for {name shape} $wires_before {
  set net [$block findNet $name]
  if {$net eq "NULL" || [wire_shape $net] ne $shape} {
    incr rerouted
  }
}
set classes [dict create]
foreach inst $added {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set class flops
  } elseif {[lsearch -exact $clock_cells $inst] >= 0} {
    set class clock
  } elseif {[regexp {(^|/)hold\d+$} $name]} {
    set class hold
  } elseif {[string match ${prefix}* $name]} {
    set class logic
  } else {
    set class repeaters
  }
  dict incr classes $class
}

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [dict get $settings finish physical_cells] $eco_dir/final.v

extract_parasitics -ext_model_file $rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
set summary [list "cells added [llength $added] ([join [lmap {k v} $classes {list $k $v}] {, }])" \
  "released cells moved or resized $moved" "released cells removed $removed" "fill cells removed $fill_removed" \
  "nets routed anew $touched_first then $touched_repair" "nets whose wiring changed $rerouted" \
  "global route overflow $overflow" "router markers $markers" "antenna violations $antennas" \
  "empty sites $empty" "limit violations [limit_violations]"]
report_stage eco_corr_limit $summary
report_clock_tree eco_corr_limit

# new leaves against the released arrivals of ctl_clk
set handle [open $report_dir/eco_leaves.rpt w]
foreach corner {ss ff} {
  set sinks [dict get [::clock_arrival::sinks ctl_clk] $corner]
  foreach buffer $clock_cells {
    set net [[$buffer findITerm Y] getNet]
    set times {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set pin "[string map {\\ ""} [[$iterm getInst] getName]]/CLK"
        lappend times [pin_arrival $pin $corner]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $handle [format "%s %s: %d flops, arrival mean %.1f ps, min %.1f, max %.1f" $corner [$net getName] \
      [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  puts $handle [format "%s ctl_clk mean over all registers %.1f ps" $corner [mean_arrival ctl_clk $corner]]
}
close $handle
puts [exec cat $report_dir/eco_leaves.rpt]
if {$markers > 0 || $antennas > 0 || $empty > 0 || $moved > 0 || $removed > 0} {
  error "eco: $markers router markers, $antennas antenna violations, $empty empty sites, $moved released cells moved, $removed removed"
}
