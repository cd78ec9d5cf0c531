# Slice layout picture

source [file dirname [info script]]/settings.tcl
set def_file [setting_env PICTURE_DEF $build_dir/place.def]
set image_file [setting_env PICTURE_FILE $build_dir/reports/place.png]
set image_layers [setting_env PICTURE_LAYERS ""]

# Read the layout
read_lef $kit_tech_lef
foreach lef [kit_cell_lefs] {
  read_lef $lef
}
read_lef $kit_dir/lef/$kit_ram_master.lef
read_def $def_file

# Show cells, macros and pins, hide the grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible [expr {$image_layers ne ""}]
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
if {[setting_env PICTURE_HEATMAP ""] ne ""} {
  gui::set_display_controls "Heat Maps/[setting_env PICTURE_HEATMAP ""]" visible true
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width [setting_env PICTURE_WIDTH 900] $image_file
puts "picture: $image_file"
