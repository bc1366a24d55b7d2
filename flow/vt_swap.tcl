# Threshold swap by slack on the routed database
source [file join [file dirname [info script]] setup.tcl]

load_stage eco 1
set_wire_values
set_routing_layers -signal [dict get $settings routing signal_layers] \
  -clock [dict get $settings routing clock_layers]
apply_tree_constraints
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set db [ord::get_db]
set swap [dict get $settings vt_swap]
set min_slack [dict get $swap min_slack_ps]
set keep_slack [dict get $swap keep_slack_ps]
set from_tag [dict get $swap from]
set to_tag [dict get $swap to]
if {$keep_slack > $min_slack} {
  error "vt_swap: keep_slack_ps ($keep_slack) above min_slack_ps ($min_slack)"
}

# Leakage at the slow corner, where it is largest, in mW
proc leakage_mw {} {
  sta::redirect_string_begin
  report_power -corner ss -digits 6
  set text [sta::redirect_string_end]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
    error "vt_swap: no leakage in the power report"
  }
  return [expr {$watts * 1e3}]
}

set slow [sta::find_scene ss]
set fast [sta::find_scene ff]

# Slack properties come in the libraries' unit, so that is checked once
set worst_before [expr {[sta::worst_slack_scene $slow max] * 1e12}]
set path [lindex [find_timing_paths -path_delay max -scenes ss -sort_by_slack -group_path_count 1] 0]
set worst_property [get_property $path slack]
if {abs($worst_property - $worst_before) > 0.5} {
  error "vt_swap: slack property $worst_property against $worst_before ps, not in ps"
}

# Worst setup slack over a cell's signal pins; 1e9 where no path is timed
proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A pin that carries a clock marks the cell as part of the clock network
proc on_clock_network {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 1 && [llength [get_property $pin clocks]] > 0} {
      return 1
    }
  }
  return 0
}

set leakage_before [leakage_mw]
set hold_before [expr {[sta::worst_slack_scene $fast min] * 1e12}]
set limits_before [limit_violations]
set spares [spare_pattern]
set suffix "_ASAP7_75t_$from_tag"

# Each swap is judged on the timing that the ones before it left, so a path
# loses at most one cell's step below min_slack_ps. The twins share outline
# and pins, so the wires stand as routed. Registers, clock gates, the clock
# network and spares keep their masters, so no clock arrival moves.
set swapped {}
set kept [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *$suffix $master]} {
    continue
  }
  if {[$inst isDoNotTouch] || [regexp -- $spares [string map {\\ ""} [$inst getName]]]} {
    dict incr kept spare
    continue
  }
  set liberty [get_lib_cells -quiet */$master]
  if {[llength $liberty] == 0} {
    error "vt_swap: no timing view of $master"
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
    dict incr kept sequential
    continue
  }
  set twin "[string range $master 0 end-[string length $from_tag]]$to_tag"
  set to [$db findMaster $twin]
  if {$to eq "NULL" || [barred $twin]} {
    dict incr kept "no twin"
    continue
  }
  if {[on_clock_network $inst]} {
    dict incr kept clock
    continue
  }
  set slack [cell_slack $inst]
  if {$slack >= 1e8} {
    dict incr kept untimed
    continue
  }
  if {$slack <= $min_slack} {
    dict incr kept slack
    continue
  }
  $inst swapMaster $to
  lappend swapped [list $inst [$inst getMaster] [[$db findMaster $master] getName]]
}

# Cells whose pins fell below keep_slack_ps take their first master back
set reverted 0
for {set round 0} {$round < 5} {incr round} {
  set back 0
  foreach entry $swapped {
    lassign $entry inst now master
    if {[$inst getMaster] ne $now} {
      continue
    }
    if {[cell_slack $inst] < $keep_slack} {
      $inst swapMaster [$db findMaster $master]
      incr back
    }
  }
  incr reverted $back
  if {$back == 0} {
    break
  }
}

# A twin's inputs load their driver less, so the driver's other branches
# arrive earlier at FF. Swapped cells that load a net of the worst hold path
# take their masters back until hold is where it was before the swap.
set swapped_master [dict create]
foreach entry $swapped {
  lassign $entry inst now master
  if {[$inst getMaster] eq $now} {
    dict set swapped_master [$inst getName] $master
  }
}
set held 0
for {set round 0} {$round < 20} {incr round} {
  if {[sta::worst_slack_scene $fast min] * 1e12 >= $hold_before - 0.05} {
    break
  }
  set path [lindex [find_timing_paths -path_delay min -scenes ff -sort_by_slack -group_path_count 1] 0]
  set back 0
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {[llength $net] != 1} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
      set name [$inst getName]
      if {[dict exists $swapped_master $name]} {
        $inst swapMaster [$db findMaster [dict get $swapped_master $name]]
        dict unset swapped_master $name
        incr back
      }
    }
  }
  incr held $back
  if {$back == 0} {
    break
  }
}
incr reverted $held

set worst_after [expr {[sta::worst_slack_scene $slow max] * 1e12}]
set hold_after [expr {[sta::worst_slack_scene $fast min] * 1e12}]
set limits_after [limit_violations]
set leakage_after [leakage_mw]
set count [expr {[llength $swapped] - $reverted}]
set reasons [join [lmap {reason number} $kept {format "%s %d" $reason $number}] ", "]
puts [format "vt_swap: %d cells %s to %s, %d taken back, %d of them for hold; kept: %s" $count $from_tag $to_tag $reverted $held $reasons]
puts [format "vt_swap: leakage at ss %.4f -> %.4f mW, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, limit violations %d -> %d" \
  $leakage_before $leakage_after $worst_before $worst_after $hold_before $hold_after $limits_before $limits_after]

if {$limits_after > $limits_before} {
  error "vt_swap: limit violations rose from $limits_before to $limits_after"
}
if {$hold_after < $hold_before - 0.05} {
  error "vt_swap: hold at ff fell from $hold_before to $hold_after ps"
}
if {$worst_after < min($worst_before, $keep_slack)} {
  error "vt_swap: setup at ss fell to $worst_after ps"
}

check_legal vt_swap
save_stage vt_swap
report_stage vt_swap [list [format "cells swapped %s to %s %d" $from_tag $to_tag $count] \
  [format "leakage at ss %.4f mW, before %.4f mW" $leakage_after $leakage_before] \
  "limit violations $limits_after"]
