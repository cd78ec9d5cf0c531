# Layout picture

set_thread_count 4

# Read the layout as DEF
# The picture is drawn by the GUI's own renderer, so it needs an openroad session with Qt.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(PICTURE_DEF)

# Show cells, slices and blockages
# Cells far below a pixel are drawn only with the instance fill of the Misc group.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Misc/*" visible true
gui::set_display_controls "Blockages/*" visible true

# Name the die as the area, without which the image is not written
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -width 900 -area $area $::env(PICTURE_PNG)
