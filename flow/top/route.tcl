# Top level routing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [file dirname [info script]]]/common/via_resistance.tcl

proc step_time {name start} {
    puts [format "time: %-22s %6.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

read_db $out_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
top_crossing_margin
top_wire_rc
top_dont_use
set block [ord::get_db_block]

# Keep the scan feedthroughs between their repeaters on M4 to M7
tool_hook upper_layers [scan_feed_long_nets]

# Route globally, signals on M2 to M7 and clocks on M4 to M7
# Nothing but supply crosses the keep-out below M8, which its routing blockages hold, and M8
# and M9 carry the supply alone.
set start [clock milliseconds]
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $out_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
puts [format "route: global, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
step_time "global route" $start

# Report timing on the global routes
# No repair runs here. The estimate of the global routes put the top's clock leaves some 280 ps
# later than extraction after detailed routing did, while the placement estimate of the tree
# stage was within 6 ps of it, so a repair here chases skew that is not there: clock buffers
# added here to meet it left the slices 160 ps and clk_axi 240 ps late after extraction.
set stage groute
clock_report $stage $top_corners
source [file dirname [info script]]/stage_report.tcl

# Check antennas on the global routes
# The kit's LEF has no antenna rules, so this finds nothing unless they are added.
check_antennas

# Route in detail
set start [clock milliseconds]
set_thread_count 6
detailed_route -output_drc $out_dir/reports/route_drc.rpt -verbose 1
set_thread_count 4
step_time "detailed route" $start

# Repair setup and hold on extracted wires, with the router's own step where there is one
# The feedthroughs and broadcast trees take hold buffers at their ends only, as in the tree
# step.
kit_via_resistance $platform/setRC.tcl
set held_nets [get_nets -of_objects [get_pins -of_objects [get_cells {*_feed* broadcast_*}]]]
unset_dont_touch $held_nets

# Keep 10 ps more hold on the crossings from clk_axi into clk_core in this repair
# Sign-off's extractor reads the far ends of the long clk_core branches later than the router's,
# so the crossing's hold read 3.9 ps at sign-off where the router kept 14 ps and 5 ps more
# (runs/pnr-top-12); the ECO stage measured the same gap at 19.7 ps (runs/eco-top-01).
top_crossing_margin 15.0 10.0
tool_hook routed_repair $platform/rcx_patterns.rules
top_crossing_margin
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells {*_feed* broadcast_*}]]]

# Save
global_connect
write_db $out_dir/route.odb
write_def $out_dir/route.def
