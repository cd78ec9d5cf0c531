# Layout tool hooks of the top level

# Keep long nets on M4 to M7
proc hook_top_upper_layers {nets} {
  set_net_routing -layers M4-M7 [get_nets $nets]
}

# Price area low in the repair: the top's cells take under 1% of the die, and the repair
# otherwise strings small buffers along the 600 to 850 um nets to the slices
proc hook_top_before_repair {} {
  set_opt_config -area_per_period 20
}

# Repair timing on extracted wires after detailed routing, routing and extracting each round
# Sign-off reads hold from clk_axi into clk_core about 9 ps worse than the router's extraction
# (+6.9 against +15.4 ps, runs/pnr-top-10), and the layout's constraints now carry 5 ps more hold
# uncertainty on that crossing, so 14 ps is aimed for. The aim of 20 ps in pnr-top-10 asked a
# third round for 1,006 hold buffers, whose routing the time limit then stopped before it mended
# the pins over the slew limit. The routing time of all rounds together is 30 minutes.
proc hook_top_routed_repair {rules} {
  set start [clock milliseconds]
  tool_hook before_repair
  repair_routed_timing -rounds 2 -more_rounds -setup_margin $::top_setup_margin -hold_margin 14 -extract_args [list -ext_model_file $rules] \
    -route_args {-droute_time_limit 1800}
  puts [format "time: %-22s %6.1f s" "routed repair" [expr {([clock milliseconds] - $start) / 1000.0}]]
}
