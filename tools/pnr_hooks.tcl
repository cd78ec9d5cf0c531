# Layout tool hooks

# Buffer scan_en too, which the functional constraints hold at 0
dict set tool_options repair_design {-case_ports}

# Price area low in the repair: the macros set the slice's outline, and
# the cells take an eighth of the core
proc hook_before_repair_timing {} {
  set_opt_config -area_per_period 20
}
