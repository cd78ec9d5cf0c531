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
# The hold margin covers the router's extraction, which read hold from clk_axi into clk_core
# 12 ps better than sign-off's did (+5.5 against -6.5 ps, runs/pnr-top-08).
proc hook_top_routed_repair {rules} {
  set start [clock milliseconds]
  tool_hook before_repair
  repair_routed_timing -rounds 2 -more_rounds -setup_margin $::top_setup_margin -hold_margin 20 -extract_args [list -ext_model_file $rules] \
    -route_args {-droute_time_limit 900}
  puts [format "time: %-22s %6.1f s" "routed repair" [expr {([clock milliseconds] - $start) / 1000.0}]]
}
