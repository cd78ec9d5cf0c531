# Slice detailed route

source [file dirname [info script]]/settings.tcl
source $flow_root/flow/common/checks.tcl
set_thread_count $thread_count
set reports $build_dir/reports
file mkdir $reports
set stage_start [clock seconds]

# Load the globally routed slice
kit_read_corners $repair_corners
read_db $build_dir/groute.odb
read_guides $build_dir/groute.guide
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
kit_set_wire_rc
set_dont_use $dont_use_cells

# Route on M2 to M6 and cure antenna violations
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
  -output_drc $reports/route_drc.rpt -verbose 1 {*}[tool_option detailed_route]
check_antennas -report_file $reports/route_antenna.rpt

write_db $build_dir/route.odb
puts "route: [expr {[clock seconds] - $stage_start}] s, written $build_dir/route.odb"
