# Clock tree and timing repair behind it
source [file join [file dirname [info script]] setup.tcl]

load_stage place 1
read_constraints
set_wire_values
set_routing_layers -signal [dict get $settings routing signal_layers] \
  -clock [dict get $settings routing clock_layers]
set cts [dict get $settings cts]
buffer_bare_ports [dict get $cts port_buffer]

# SRAM clock gates
# Each SRAM is clocked by a gate of its own, enabled in the cycles that
# sample an access. The tree builder would hang the gates on a tree of their
# own, far from their registers' arrival, so we take each gate's clock pin
# off the net for the build. The gate then stands where the macro's buffer
# stood before, on a supply strap at the SRAM pin, and is fed from the branch
# above the nearest register leaf. On the leaf itself the pin's load and
# wire made the SRAM 60 ps late at FF.
set macro_gates [expr {[dict exists $cts macro_gate] ? [macro_clock_gates] : {}}]
foreach gate $macro_gates {
  set iterm [$gate findITerm CLK]
  set port_of($gate) [[lindex [[$iterm getNet] getBTerms] 0] getName]
  $iterm disconnect
}

clock_tree_synthesis -root_buf [dict get $cts root_buffer] -buf_list [dict get $cts buffers] \
  -apply_ndr none {*}[env_or CTS_ARGS ""]

foreach gate $macro_gates {
  set gate_master [[ord::get_db] findMaster [dict get $cts macro_gate]]
  set macro_pin [macro_pin_of_gate $gate]
  lassign [pin_location $macro_pin] x y
  set branch [branch_above [nearest_leaf $port_of($gate) $x $y] [dict get $cts macro_levels_up]]
  [$gate findITerm CLK] connect $branch
  $gate swapMaster $gate_master
  set macro [$macro_pin getInst]
  set box [$macro getBBox]
  set inward [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  # The gate carries the SRAM's clock current in every busy cycle. At the
  # row's end beside the SRAM such a cell drew the deepest IR drop of the
  # partition, so it stands on the first vertical supply strap at least a
  # micron inward.
  set strap [dict get $settings pdn straps [dict get $cts macro_buffer_strap]]
  set steps [expr {([microns $x] + $inward - [dict get $strap offset]) / [dict get $strap pitch]}]
  set steps [expr {$inward > 0 ? ceil($steps) : floor($steps)}]
  set gate_x [expr {[dict get $strap offset] + $steps * [dict get $strap pitch] + [dict get $strap width] / 2}]
  set width [[$gate getMaster] getWidth]
  $gate setLocation [expr {[dbu $gate_x] - $width / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED
  set_dont_touch [get_cells [string map {\\ ""} [$gate getName]]]
  puts "[$gate getName] fed from [$branch getName] at the pin of [$macro getName]"
}

# Clock buffers over the supply rails
# The tree builder puts the leaf buffers of one region in one row, and in the
# partition ten of them on 6 um of one VDD rail drew its deepest IR drop
# (0.63% against the 0.5% share). Each stretch of VDD rail between two
# vertical straps keeps one clock buffer, and the others move two rows at a
# time, up or down, to the nearest stretch without one. The SRAMs' own
# buffers stay on their straps.
proc vdd_rail {row} {
  set box [$row getBBox]
  return [expr {[$row getOrient] eq "R0" ? [$box yMax] : [$box yMin]}]
}

proc spread_clock_buffers {} {
  set strap [dict get $::settings pdn straps [dict get $::settings cts macro_buffer_strap]]
  set pitch [dbu [dict get $strap pitch]]
  set offset [dbu [dict get $strap offset]]
  # row pieces by their lower edge; an L or a partition cuts a row in pieces
  set rows_at [dict create]
  foreach row [$::block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
    set row_height [[$row getSite] getHeight]
  }
  set buffers {}
  foreach inst [$::block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && ![$inst isDoNotTouch]} {
      lappend buffers [list [$inst getName] $inst]
    }
  }
  set taken [dict create]
  set moved 0
  foreach entry [lsort -index 0 $buffers] {
    set inst [lindex $entry 1]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set stretch [expr {($x + $width / 2 - $offset) / $pitch}]
    set found ""
    foreach step {0 2 -2 4 -4 6 -6 8 -8} {
      set row_y [expr {$y + $step * $row_height}]
      if {![dict exists $rows_at $row_y]} {
        continue
      }
      foreach row [dict get $rows_at $row_y] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
          set key [list [vdd_rail $row] $stretch]
          if {![dict exists $taken $key]} {
            set found $row
          }
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found eq ""} {
      continue
    }
    dict set taken $key 1
    if {$step != 0} {
      $inst setLocation $x [[$found getBBox] yMin]
      $inst setOrient [$found getOrient]
      incr moved
    }
  }
  puts "clock buffers moved to a rail stretch of their own: $moved of [llength $buffers]"
}

spread_clock_buffers

# Clock pins fed from the branch of a reference pin, or a number of buffers
# above it, to clock a macro port ahead of the registers that drive it, or to
# balance two gated branches. The reference is one pin for all, or one for
# each instance by a change of name. A feed with a buffer of its own climbs
# until its pins lead the given registers by the given time at FF, since the
# depth of the tree above them differs from one layout to the next.
proc reference_net {feed inst pin} {
  if {[dict exists $feed reference_map]} {
    lassign [dict get $feed reference_map] from to
    set reference [$::block findInst [string map [list $from $to] [$inst getName]]]
    set reference [expr {$reference eq "NULL" ? "" : $reference}]
  } else {
    set reference [lindex [find_instances [dict get $feed reference]] 0]
  }
  if {$reference eq ""} {
    error "clock feed finds no reference instance for [$inst getName]"
  }
  return [[$reference findITerm $pin] getNet]
}

proc feed_lead {lead} {
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  return [expr {[mean_pin_arrival {*}[dict get $lead late] ff] - [mean_pin_arrival {*}[dict get $lead early] ff]}]
}

set feed_index 0
foreach feed [dict get $cts feeds] {
  set instances [find_instances [dict get $feed instances]]
  if {[llength $instances] == 0} {
    error "clock feed matches no instance: [dict get $feed instances]"
  }
  set pin [dict get $feed pin]
  set climb [dict get $feed levels]
  set starts [lmap inst $instances {reference_net $feed $inst $pin}]
  set old {}
  foreach inst $instances {
    lappend old [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
  }

  if {![dict exists $feed buffer]} {
    foreach inst $instances start $starts {
      set branch [branch_above $start $climb]
      [$inst findITerm $pin] connect $branch
      puts "[$inst getName]/$pin fed from [$branch getName]"
    }
  } else {
    set x 0
    set y 0
    foreach inst $instances {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x / [llength $instances]}]
      set y [expr {$y + $inst_y / [llength $instances]}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $feed buffer]] clkbuf_feed_$feed_index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set fed [odb::dbNet_create $block clknet_feed_$feed_index]
    $fed setSigType CLOCK
    [$buffer findITerm Y] connect $fed
    global_connect
    foreach inst $instances {
      [$inst findITerm $pin] connect $fed
    }
    while {1} {
      set branch [branch_above [lindex $starts 0] $climb]
      [$buffer findITerm A] connect $branch
      if {![dict exists $feed lead]} {
        break
      }
      set lead [feed_lead [dict get $feed lead]]
      puts [format "clock feed %d: %d buffers above the reference, lead %.1f ps at ff" $feed_index $climb $lead]
      if {$lead >= [dict get $feed lead ps] || [catch {branch_above $branch 1}]} {
        break
      }
      [$buffer findITerm A] disconnect
      incr climb
    }
    set_dont_touch [get_cells [$buffer getName]]
    puts "[llength $instances] pins of [dict get $feed instances] fed from [$branch getName] by [$buffer getName]"
  }
  foreach net [lsort -unique $old] {
    remove_idle_clock_buffers $net
  }
  incr feed_index
}

# Scan chains again, leaf by leaf
# The chains were stitched before the tree existed, so many links run between
# two leaves, and hold repair buffers about half of them. Each chain keeps its
# flops and ports and is reordered by leaf.
if {[dict get $settings scan restitch_after_tree]} {
  source [file join [file dirname [info script]] scan_restitch.tcl]
  restitch_chains
}

# Budgets and margins against the built tree
estimate_parasitics -placement
apply_tree_constraints

# A clock on a port of its own is delayed at its root until its registers
# meet those of its reference at the slow corner, because the chip balances
# the two at our pins.
foreach {clock reference} [dict get $cts matched] {
  match_clock $clock $reference [dict get $cts delay_buffer]
}
report_clock_tree cts
report_stage cts_before_repair

repair_timing -setup -setup_margin [dict get $settings repair setup_margin_ps]
repair_timing -hold -hold_margin [dict get $settings repair hold_margin_ps] {*}[env_or HOLD_ARGS ""]
detailed_placement
estimate_parasitics -placement

check_legal cts
check_unconstrained cts
report_stage cts
report_clock_tree cts
save_stage cts
