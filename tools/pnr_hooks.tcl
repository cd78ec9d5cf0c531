# Layout tool hooks

# Buffer scan_en too, which the functional constraints hold at 0
dict set tool_options repair_design {-case_ports}

# Price area low in the repair: the macros set the slice's outline, and
# the cells take an eighth of the core
proc hook_before_repair_timing {} {
  set_opt_config -area_per_period 20
}

# Repair setup, hold, slew and load on the routed slice's extracted wires, with the touched nets
# routed again, and keep the setup margin of the earlier repairs
proc hook_routed_repair {} {
  set_opt_config -area_per_period 20
  repair_routed_timing -rounds 2 -more_rounds -setup_margin $::setup_margin -hold_margin 5 \
    -extract_args [list -ext_model_file $::kit_dir/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $::min_route_layer -top_routing_layer $::max_route_layer \
      -droute_time_limit 900]
}
