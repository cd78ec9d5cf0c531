# Slice repair on the routed wires

source [file dirname [info script]]/settings.tcl
source $flow_root/flow/common/checks.tcl
source $flow_root/flow/common/vt_recover.tcl
source $flow_root/flow/common/via_resistance.tcl
source $flow_root/flow/common/net_pins.tcl
set_thread_count $thread_count
set reports $build_dir/reports
set repair_dir $build_dir/repair
file mkdir $reports $repair_dir
set stage_start [clock seconds]

# Report the slack at both corners
proc repair_slack {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set total [sta::total_negative_slack -max]
  puts [format "repair: %s, setup %.1f ps (total %.1f ps), hold %.1f ps" $label $setup $total $hold]
}

# Load the routed slice
kit_read_corners $repair_corners
read_db $build_dir/route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
kit_set_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# Time on the extracted wires
kit_via_resistance $kit_dir/setRC.tcl
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $repair_dir/routed.spef
foreach corner $repair_corners {
  read_spef -corner $corner $repair_dir/routed.spef
}

# Read the constraints again on the extracted wires
# The port budgets count from the register whose clock arrives nearest the mean when the
# constraints are read. Read before any wires, that register sat 50 ps ahead of the mean that
# sign-off finds on the same layout (runs/pnr-slice-09). The wires are read again after it,
# since a load set in the constraints is timed wrongly until then.
read_sdc $func_sdc
foreach corner $repair_corners {
  read_spef -corner $corner $repair_dir/routed.spef
}
repair_slack "routed"

# Swap SLVT cells back to LVT where the extracted paths have room
# The repairs on the global routes use SLVT freely, against the share limit of 32%. The swap
# comes ahead of the slew repair, so that the repair sees the slower cells' slews.
lassign [vt_slvt_share] slvt cells
puts "repair: SLVT $slvt of $cells cells before the swap"
vt_recover $vt_recover_margin 3
lassign [vt_slvt_share] slvt cells
puts "repair: SLVT $slvt of $cells cells after the swap, [format %.1f [expr {100.0 * $slvt / $cells}]]%"
repair_slack "swapped"

# Repair slew and hold on the routed wires
# The masks' nets are kept through the earlier repairs so that their structure stands; here
# their slews and the shift inputs that hang on them need buffers too. The scan chains join
# the registers' outputs, so a shift input can hang on such a net. Setup is left alone: its
# repair touched 4,000 nets, whose new routes took more than the repair had won. The scan
# enable is left free, as in the earlier repairs, so that shift paths get their hold. Hold
# keeps 5 ps, since the wires are the router's own from here on.
proc repair_slew_hold {slew_margin} {
  global block
  set kept_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept_nets $net
      $net setDoNotTouch 0
    }
  }
  puts "repair: [llength $kept_nets] kept nets opened for the repairs"
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  repair_design -slew_margin $slew_margin {*}[tool_option repair_design]
  repair_timing -hold -hold_margin 5 {*}[tool_option repair_timing]
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
}

# Drive each net that is over its slew limit on the extracted wires with the next stronger
# buffer or inverter
# repair_design reckons a net's slew from its global route, and a few nets that it buffers
# come out of detailed routing longer than that (up to 395 ps against the kit's 320 ps on the
# first layouts of this stage). Their drivers are buffers that the repairs added.
proc repair_upsize {limit_ps} {
  global block
  set ladders {
    {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  }
  set drivers [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set name [string map {[ \\[ ] \\]} [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $limit_ps} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && $driver ne ""} {
          dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
      }
    }
  }
  set upsized 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    set stronger ""
    if {![$inst isDoNotTouch] && [regexp {^([A-Z]+x[0-9a-z]+)_(ASAP7_75t_S?L)$} $master -> base vt]} {
      foreach ladder $ladders {
        set index [lsearch -exact $ladder $base]
        if {$index >= 0 && $index + 1 < [llength $ladder]} {
          set stronger [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]_$vt]
        }
      }
    }
    if {$stronger eq "" || $stronger eq "NULL"} {
      puts "repair: $name ($master) drives a net over its slew limit and has no stronger twin"
      continue
    }
    $inst swapMaster $stronger
    incr upsized
  }
  puts "repair: [dict size $drivers] drivers of nets over [format %.0f $limit_ps] ps, $upsized upsized"
}

# One round of edits on the routed slice, with the touched nets routed again
proc repair_round {round edit} {
  global block func_sdc reports kit_dir repair_dir repair_corners min_route_layer max_route_layer
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $repair_dir/round$round.spef
  foreach corner $repair_corners {
    read_spef -corner $corner $repair_dir/round$round.spef
  }
  set before [net_pins $block]
  global_route -start_incremental
  uplevel #0 $edit
  detailed_placement
  check_placement -verbose

  # Take the wires off every net whose cells were added, resized or moved
  set after [net_pins $block]
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "repair: round $round, $touched nets to route again"
  global_route -end_incremental
  read_sdc $func_sdc

  detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -output_drc $reports/repair_drc_$round.rpt -verbose 1 {*}[tool_option detailed_route]
}

# Return the number of pins over their slew limit on freshly extracted wires
proc repair_slew_misses {round} {
  global kit_dir repair_dir repair_corners
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $repair_dir/check$round.spef
  foreach corner $repair_corners {
    read_spef -corner $corner $repair_dir/check$round.spef
  }
  set misses [sta::max_slew_violation_count]
  repair_slack "round $round routed"
  puts "repair: round $round routed, $misses pins over their slew limit"
  return $misses
}

# Repair with the layout tool's own routed repair where the hook file has one. Otherwise the
# first round repairs what the routed layout shows, and where the new routes leave nets over the
# limit, later rounds drive them harder, on the extracted wires, with 10% in hand.
if {[info commands hook_routed_repair] ne ""} {
  set kept_nets {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept_nets $net
      $net setDoNotTouch 0
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  tool_hook routed_repair
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
  read_sdc $func_sdc
  repair_slew_misses 1
} else {
  repair_round 1 {repair_slew_hold 10}
  set round 1
  while {[repair_slew_misses $round] > 0 && $round < 3} {
    incr round
    repair_round $round {repair_upsize 288.0}
  }
}
check_antennas -report_file $reports/repair_antenna.rpt

write_db $build_dir/repair.odb
puts "repair: [expr {[clock seconds] - $stage_start}] s, written $build_dir/repair.odb"
