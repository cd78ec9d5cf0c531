# Slice abstract and the timing views' constraints

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count
set corner [setting_env SLICE_CORNER slow]
set stage [setting_env SLICE_STAGE final]
set views $build_dir/views
file mkdir $views

# Drop the driving cells, which the timing model would count into every arc
# The scan ports keep their checks in the views. The functional mode holds scan_en at 0 and
# takes the setup of scan_in off, but the top's shift mode times both into the slice pins.
set sdc_channel [open $func_sdc]
set sdc_lines [split [read $sdc_channel] "\n"]
close $sdc_channel
set view_sdc $views/$design.views.sdc
set out [open $view_sdc w]
set dropped 0
foreach line $sdc_lines {
  if {[regexp {^\s*(set_driving_cell|set_case_analysis 0 \[get_ports scan_en\]|set_false_path -setup -from \[get_ports \{scan_in)} $line]} {
    incr dropped
  } else {
    puts $out $line
  }
}
close $out
if {$dropped != 4} {
  error "views: expected two driving cells, the scan_en case and the scan_in false path, left out $dropped lines"
}

# Load the routed slice and write its abstract
kit_read $corner
read_db $build_dir/$stage.odb
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "views: wrote $views/$design.lef"
