# Slice repair on the routed wires

source [file dirname [info script]]/settings.tcl
source $flow_root/flow/common/checks.tcl
set_thread_count $thread_count
set reports $build_dir/reports
set eco_dir $build_dir/eco
file mkdir $reports $eco_dir
set stage_start [clock seconds]

# Return each signal net's pins with their places, to find the nets that the repair touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Report the slack at both corners
proc eco_slack {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set total [sta::total_negative_slack -max]
  puts [format "eco: %s, setup %.1f ps (total %.1f ps), hold %.1f ps" $label $setup $total $hold]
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
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $eco_dir/routed.spef
foreach corner $repair_corners {
  read_spef -corner $corner $eco_dir/routed.spef
}
eco_slack "routed"
set before [net_pins $block]

# Repair slew and hold on the extracted wires
# Setup is left alone: its repair touched 4,000 nets, whose new routes took more than the
# repair had won. The scan enable is left free, as in the earlier repairs, so that shift
# paths get their hold. Hold keeps 5 ps, since the wires are the router's own from here on.
set eco_hold_margin 5
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
global_route -start_incremental
repair_design -slew_margin 10 {*}[tool_option repair_design]

# Open the nets of the masks and R for the hold repair
# The scan chains join their registers' outputs, so a shift input can hang on a net that the
# earlier repairs were kept off. The hold repair only buffers such a shift input.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
    $net setDoNotTouch 0
  }
}
repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_option repair_timing]
foreach net $kept_nets {
  $net setDoNotTouch 1
}
puts "eco: [llength $kept_nets] kept nets opened for the hold repair"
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
puts "eco: $touched nets to route again"
global_route -end_incremental
read_sdc $func_sdc

# Route the touched nets
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
  -output_drc $reports/eco_drc.rpt -verbose 1 {*}[tool_option detailed_route]
check_antennas -report_file $reports/eco_antenna.rpt

write_db $build_dir/eco.odb
puts "eco: [expr {[clock seconds] - $stage_start}] s, written $build_dir/eco.odb"
