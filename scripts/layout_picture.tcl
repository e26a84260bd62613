# Layout picture
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "build/flow/3_place.def"}]
set image_file [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "build/flow/3_place.png"}]

# Read the kit's views and the placed layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_32x46 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$lef.lef
}
read_def $def_file

# Draw cells, macros, pins and the upper grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pins/*" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M8" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -width 1200 $image_file
puts "wrote $image_file"
