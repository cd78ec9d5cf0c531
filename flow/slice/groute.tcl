# Slice global route

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count
set reports $build_dir/reports
file mkdir $reports
set stage_start [clock seconds]

# A trial on the placement only times the routes; behind the clock tree
# the routes are repaired at both corners
set from [setting_env SLICE_GROUTE_FROM cts]
set repair [expr {$from eq "cts"}]
set stage [expr {$repair ? "groute" : "groute_trial"}]

# Load the design
if {$repair} {
  kit_read_corners $repair_corners
  set ::clock_tree_built 1
} else {
  kit_read slow
}
read_db $build_dir/$from.odb
read_sdc $func_sdc
kit_set_wire_rc
set_dont_use $dont_use_cells

# Route globally on M2 to M6
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair on the routes
if {$repair} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  # Keep slew 20% inside the limit, since detailed routing lengthens the nets over the macros
  repair_design -slew_margin 20 {*}[tool_option repair_design]
  tool_hook before_repair_timing
  repair_timing -setup -setup_margin $setup_margin {*}[tool_option repair_timing]
  repair_timing -hold -hold_margin $hold_margin {*}[tool_option repair_timing]
  detailed_placement
  check_placement -verbose

  # Route the repaired design again from scratch. The incremental route
  # sent the nets that the repair touched round long detours.
  global_route -allow_congestion -congestion_report_file $reports/${stage}_congestion.rpt -verbose
  estimate_parasitics -global_routing
  read_sdc $func_sdc
}

# Time on the routes
set timing_file $reports/${stage}_timing.txt
source $flow_root/flow/slice/timing_report.tcl
write_db $build_dir/$stage.odb
write_def $build_dir/$stage.def
write_guides $build_dir/$stage.guide
puts "$stage: [expr {[clock seconds] - $stage_start}] s, written $build_dir/$stage.odb"
