# Slice clock tree

source [file dirname [info script]]/settings.tcl
source $flow_root/flow/common/checks.tcl
set_thread_count $thread_count
set reports $build_dir/reports
file mkdir $reports
set stage_start [clock seconds]

# Load the placement at both repair corners
kit_read_corners $repair_corners
read_db $build_dir/place.odb
set block [ord::get_db_block]
check_read_sdc cts $func_sdc
check_end cts
kit_set_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# Build the tree. The macros stay on it as sinks: the builder balances them
# with the registers, where hanging them on the nearest register net after
# the tree left the north row's clock pins far from any driver.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  {*}[tool_option clock_tree_synthesis]

# Clock the match flags late. Their data come last of all, through the
# chains and the counts, while the paths that they start have time to spare.
set late_buffers 0
foreach cell [get_cells -regexp $late_clock_pattern] {
  set pin [get_pins -of_objects $cell -filter "name == CLK"]
  for {set stage 0} {$stage < $late_clock_stages} {incr stage} {
    set buffer [insert_buffer -buffer_cell $late_clock_buffer -load_pins $pin \
      -buffer_name late_clock -net_name late_clock]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    incr late_buffers
  }
}
puts "cts: $late_buffers buffers delay the clock of [llength [get_cells -regexp $late_clock_pattern]] flag registers"

# Time against the built tree: the port budgets follow its latency
set ::clock_tree_built 1
read_sdc $func_sdc
kit_set_wire_rc
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt

# Leave the scan enable free in the repairs, so that the shift paths get
# their hold repair too. Its setup belongs to the shift mode.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Repair setup, then hold at both corners
repair_design {*}[tool_option repair_design]
detailed_placement
estimate_parasitics -placement
tool_hook before_repair_timing
repair_timing -setup {*}[tool_option repair_timing]
repair_timing -hold -hold_margin $hold_margin {*}[tool_option repair_timing]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report and save
set timing_file $reports/cts_timing.txt
source $flow_root/flow/slice/timing_report.tcl
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
puts "cts: [expr {[clock seconds] - $stage_start}] s, written $build_dir/cts.odb"
