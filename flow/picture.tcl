# Small picture of a placed level, drawn by OpenROAD from the DEF
set level $::env(LEVEL)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$level"}]
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "$build_dir/picture.png"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$master.lef
}
if {$level eq "ambleside_acct"} {
  read_lef $::env(PARTITION_LEF)
}
read_def $build_dir/place.def

# Cells, macros and pins. The viewer leaves out cells under a few pixels, so
# the picture is drawn at 40 nm a pixel and scaled down afterwards.
file mkdir [file dirname $image]
save_image -resolution 0.04 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Placement false} -display_option {Misc/Regions false} \
  [file normalize $image]
