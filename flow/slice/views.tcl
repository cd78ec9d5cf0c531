# Slice abstract and the timing views' constraints

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count
set corner [setting_env SLICE_CORNER slow]
set stage [setting_env SLICE_STAGE final]
set views $build_dir/views
file mkdir $views

# Drop the driving cells, which the timing model would count into every arc
set sdc_channel [open $func_sdc]
set sdc_lines [split [read $sdc_channel] "\n"]
close $sdc_channel
set view_sdc $views/$design.views.sdc
set out [open $view_sdc w]
foreach line $sdc_lines {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $out $line
  }
}
close $out

# Load the routed slice and write its abstract
kit_read $corner
read_db $build_dir/$stage.odb
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "views: wrote $views/$design.lef"
