# Clock tree and timing repair behind it
source [file join [file dirname [info script]] setup.tcl]

load_stage place 1
read_constraints
set_wire_values
set_routing_layers -signal [dict get $settings routing signal_layers] \
  -clock [dict get $settings routing clock_layers]
set cts [dict get $settings cts]
buffer_bare_ports [dict get $cts port_buffer]

# The tree builder puts macro clock pins on a tree of their own, far from
# their registers' arrival. We take the SRAM clock pins off the net for the
# build, and then give each a leaf buffer of its own at the pin, fed from the
# branch above the nearest register leaf. On the leaf itself the pin's load
# and wire made the SRAM 60 ps late at FF.
set macro_clocks [macro_clock_pins]
foreach iterm $macro_clocks {
  set port_of($iterm) [[lindex [[$iterm getNet] getBTerms] 0] getName]
  $iterm disconnect
}

clock_tree_synthesis -root_buf [dict get $cts root_buffer] -buf_list [dict get $cts buffers] \
  -apply_ndr none {*}[env_or CTS_ARGS ""]

foreach iterm $macro_clocks {
  lassign [pin_location $iterm] x y
  set leaf [nearest_leaf $port_of($iterm) $x $y]
  set branch $leaf
  for {set up 0} {$up < [dict get $cts macro_levels_up]} {incr up} {
    set branch [[[[$branch getFirstOutput] getInst] findITerm A] getNet]
  }
  $iterm connect $branch
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set inward [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1.0 : -1.0}]
  set name [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
  set buffer [insert_buffer -load_pins [get_pins $name] -buffer_cell [dict get $cts macro_buffer] \
    -location [list [expr {[microns $x] + $inward}] [microns $y]] \
    -buffer_name clkbuf_macro -net_name clknet_macro]
  set_dont_touch $buffer
  puts "$name on a leaf of its own below [$branch getName]"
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
repair_timing -hold -hold_margin [dict get $settings repair hold_margin_ps]
detailed_placement
estimate_parasitics -placement

check_legal cts
check_unconstrained cts
report_stage cts
report_clock_tree cts
save_stage cts
