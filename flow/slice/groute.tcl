# Slice global route trial

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count
set reports $build_dir/reports
file mkdir $reports

# Load the placed slice
kit_read slow
read_db $build_dir/place.odb
read_sdc $func_sdc
kit_set_wire_rc
set_dont_use $dont_use_cells

# Route globally on M2 to M6
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -allow_congestion -congestion_report_file $reports/groute_congestion.rpt -verbose

# Time on the routes
estimate_parasitics -global_routing
set timing_file $reports/groute_timing.txt
source $flow_root/flow/slice/timing_report.tcl
write_db $build_dir/groute.odb
write_def $build_dir/groute.def
