# Small picture of a level, drawn by OpenROAD from a DEF
set level $::env(LEVEL)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "$build_dir/picture.png"}]
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/place.def"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$master.lef
}
if {[info exists ::env(PARTITION_LEF)]} {
  read_lef $::env(PARTITION_LEF)
}
read_def $def

# Cells, macros and pins. The viewer leaves out cells under a few pixels, so
# the picture is drawn at 40 nm a pixel and scaled down afterwards.
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}
  -display_option {Blockages/Placement false} -display_option {Misc/Regions false}}

# Congestion map. The heat map is filled only by a global route in this
# session, so the global routes of the layout stage are redone here, with
# the same layers and adjustment, on the DEF written before detailed routing.
if {[info exists ::env(CONGESTION_LAYERS)]} {
  set_routing_layers -signal $::env(CONGESTION_LAYERS)
  foreach {layers adjustment} $::env(CONGESTION_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -allow_congestion
  lappend options -display_option {Nets/Signal false} -display_option {{Heat Maps/Routing Congestion} true}
}

# A part of the die (AREA, x0 y0 x1 y1 in um), with the cells whose names
# match HIGHLIGHT drawn in the first highlight colour and the wires left out.
# Highlights need the GUI, started offscreen.
if {[info exists ::env(AREA)]} {
  lappend options -area $::env(AREA) -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
if {[info exists ::env(HIGHLIGHT)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $::env(HIGHLIGHT) {
      if {[string match $pattern [string map {\\ ""} $name]]} {
        gui::highlight_inst $name 0
        break
      }
    }
  }
}

# nets drawn in the second highlight colour, even where the wires are left out
if {[info exists ::env(HIGHLIGHT_NETS)]} {
  foreach name $::env(HIGHLIGHT_NETS) {
    gui::highlight_net $name 1
  }
}

file mkdir [file dirname $image]
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.04}] {*}$options [file normalize $image]
