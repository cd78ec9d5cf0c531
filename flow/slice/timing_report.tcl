# Slice timing report

if {![info exists timing_file]} {
  set timing_file $reports/place_timing.txt
}

# Data pins of the registers whose names match a pattern
proc register_data_pins {pattern} {
  set pins {}
  foreach cell [get_cells -quiet -regexp "$pattern.*"] {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [get_property [get_property $pin liberty_port] name] eq "D"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc ram_read_pins {} {
  global kit_ram_master
  set pins {}
  foreach cell [get_cells -quiet -filter "ref_name == $kit_ram_master" *] {
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
  }
  return $pins
}

set ram_outputs [ram_read_pins]
set recurrence_ends [register_data_pins $recurrence_register_pattern]
set reject_ends [register_data_pins $reject_register_pattern]
puts "timing: [llength $ram_outputs] SRAM outputs, [llength $recurrence_ends] R inputs, [llength $reject_ends] reject inputs"

set fields {capacitance slew fanout input_pins}
set clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
set out [open $timing_file w]
puts $out "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $out "total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $out "worst hold slack [format %.1f [sta::worst_slack -min]] ps ($clocks)"
foreach corner [sta::corners] {
  set name [$corner name]
  foreach {kind delay} {setup max hold min} {
    set path [find_timing_paths -path_delay $delay -corner $name]
    puts $out [format "corner %s worst %s slack %.1f ps" $name $kind [get_property $path slack]]
  }
}
close $out

# Recurrence: SRAM read data to R
if {[llength $recurrence_ends]} {
  report_checks -through $ram_outputs -to $recurrence_ends -format full_clock_expanded \
    -fields $fields -digits 1 >> $timing_file
}

# Reject: match vector to the reject register
if {[llength $reject_ends]} {
  report_checks -to $reject_ends -format full_clock_expanded -fields $fields -digits 1 >> $timing_file
}

# Worst paths through the SRAMs and elsewhere
report_checks -through $ram_outputs -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end >> $timing_file
report_checks -group_path_count 20 -endpoint_path_count 1 -format end >> $timing_file
report_checks -group_path_count 3 -fields $fields -digits 1 >> $timing_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file
report_design_area >> $timing_file
puts "timing: worst setup slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
