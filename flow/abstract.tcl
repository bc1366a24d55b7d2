# Partition views for the top: LEF and one corner's timing model
source [file join [file dirname [info script]] setup.tcl]

# One corner a session, so that no view mixes corners
set corner [env_or CORNER ss]
load_stage [env_or ABSTRACT_STAGE final] 1 $corner
# no driving cell on the ports, or the clock port's driver lands in every arc
set ::port_drivers 0
set ::clock_tree_built 1
read_constraints
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

write_timing_model -corner $corner -library_name ${level}_$corner $build_dir/${level}_$corner.lib

# The abstract keeps the real shapes of a band along the north edge, where
# the pins are, and closes the rest of each layer. A blockage over the whole
# die covered the pins' ends, so the top's wires and vias on them counted as
# shorts. The bands along the other edges are closed here, or the top's
# global router takes their gaps for room and runs wires inside the edge.
if {$corner eq "ss"} {
  set band 1.0
  set lef $build_dir/$level.lef
  write_abstract_lef -edge_detail $band $lef
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set boxes [list [list 0 0 $width $band] [list 0 0 $band [expr {$height - $band}]] \
    [list [expr {$width - $band}] 0 $width [expr {$height - $band}]]]

  set handle [open $lef]
  set text [read $handle]
  close $handle
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "no obstruction section in $lef"
  }
  set layers {}
  foreach {match layer} [regexp -all -inline {LAYER (\S+) ;} [string range $text $start $end]] {
    if {$layer ni $layers} {
      lappend layers $layer
    }
  }
  set closed ""
  foreach layer $layers {
    append closed "    LAYER $layer ;\n"
    foreach box $boxes {
      append closed "     RECT  [join [lmap value $box {format %.3f $value}]] ;\n"
    }
  }
  set at [expr {$start + [string length "\n  OBS\n"]}]
  set handle [open $lef w]
  puts -nonewline $handle "[string range $text 0 [expr {$at - 1}]]$closed[string range $text $at end]"
  close $handle
  puts "abstract: the bands along the west, east and south edges closed on [llength $layers] layers"
}
