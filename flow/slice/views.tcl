# Slice abstract and timing view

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

# Load one corner only, so that each view keeps its own delays
kit_read $corner
read_db $build_dir/$stage.odb
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc
kit_set_wire_rc
if {$stage eq "final"} {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: wrote $views/$design.lef"
}
