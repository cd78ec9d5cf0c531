# Slice clock tree

source [file dirname [info script]]/settings.tcl
source $flow_root/flow/common/checks.tcl
source $flow_root/flow/common/unloaded.tcl
set_thread_count $thread_count
set reports $build_dir/reports
file mkdir $reports
set stage_start [clock seconds]

# Load the placement at both repair corners
kit_read_corners $repair_corners
read_db $build_dir/place.odb
set block [ord::get_db_block]
check_read_sdc cts $func_sdc
check_end cts
kit_set_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

# Build the tree. The macros stay on it as sinks: the builder balances them
# with the registers, where hanging them on the nearest register net after
# the tree left the north row's clock pins far from any driver.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  {*}[tool_option clock_tree_synthesis]

# Clock the match flags late. Their data come last of all, through the
# chains and the counts, while the paths that they start have time to spare.
set late_buffers 0
foreach cell [get_cells -regexp $late_clock_pattern] {
  set pin [get_pins -of_objects $cell -filter "name == CLK"]
  for {set stage 0} {$stage < $late_clock_stages} {incr stage} {
    set buffer [insert_buffer -buffer_cell $late_clock_buffer -load_pins $pin \
      -buffer_name late_clock -net_name late_clock]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    incr late_buffers
  }
}
puts "cts: $late_buffers buffers delay the clock of [llength [get_cells -regexp $late_clock_pattern]] flag registers"

# Time the built tree on placement wires
set ::clock_tree_built 1
read_sdc $func_sdc
kit_set_wire_rc
estimate_parasitics -placement

# Return the mean slow arrival at a list of clock pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}
set register_clocks [get_pins -of_objects [get_cells -filter "is_sequential && ref_name != $kit_ram_master" *] -filter "name == CLK"]
set tree_mean [mean_arrival $register_clocks]

# Bring R's and R_prev's clock gates level with the tree
# The builder balances gated branches coarsely, and left these registers up to 45 ps ahead of
# the tree's mean, which the paths from the macros into R paid for. Buffers after each gate
# delay its branch until it is within a few ps of the mean.
foreach {gate pattern} $gated_branches {
  set gate_cell [get_cells $gate]
  set sinks [get_pins -of_objects [get_cells -regexp "$pattern.*"] -filter "name == CLK"]
  set added {}
  while {[llength $added] < $gated_branch_stages && [mean_arrival $sinks] < $tree_mean - $gated_branch_tolerance} {
    set output [get_pins -of_objects $gate_cell -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    lappend added [insert_buffer -buffer_cell $late_clock_buffer -load_pins $loads \
      -buffer_name gated_clock -net_name gated_clock]
    estimate_parasitics -placement
  }
  foreach buffer $added {
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  }
  puts [format "cts: %s branch %.1f ps from the tree's mean of %.1f ps, %d buffers added" $gate \
    [expr {[mean_arrival $sinks] - $tree_mean}] $tree_mean [llength $added]]
}

# Clock the macros early
# Their read data start the longest paths of the slice, through the eight steps to R, the flags
# and the reject, while the paths into them (address and write data) have time to spare. Each
# macro takes its clock from a new buffer that hangs on the tree a few levels up, at the level
# whose arrival comes closest to the tree's mean less the advance that the settings ask for.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_target [expr {$tree_mean - $macro_clock_advance}]
foreach macro [get_cells -filter "ref_name == $kit_ram_master" *] {
  set inst [$block findInst [get_full_name $macro]]
  set clock_pin [$inst findITerm clk]
  set arrival [get_property [get_pins -of_objects $macro -filter "name == clk"] arrival_max]
  set net [$clock_pin getNet]
  set best ""
  for {set level 0} {$level < 12} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set planned [expr {[get_property [get_pins [[$driver getInst] getName]/A] arrival_max] + $macro_clock_stage}]
    if {$best eq "" || abs($planned - $macro_target) < abs([lindex $best 1] - $macro_target)} {
      set best [list $net $planned]
    }
  }
  if {$best eq "" || [lindex $best 1] >= $arrival} {
    puts "cts: [$inst getName] keeps its clock"
    continue
  }
  lassign $best source_net planned
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_[$inst getId]"]
  set clock_net [odb::dbNet_create $block "macro_clock_[$inst getId]"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $clock_net
  set old_driver [[[$clock_pin getNet] getFirstOutput] getInst]
  $clock_pin disconnect
  $clock_pin connect $clock_net
  remove_idle_driver $old_driver
  set box [$clock_pin getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts [format "cts: [$inst getName] clocked from [$source_net getName] at about %.0f ps, %.0f ps before the tree's mean" \
    $planned [expr {$tree_mean - $planned}]]
}
detailed_placement

# Time against the built tree: the port budgets follow its latency
# The constraints are read on the estimated wires, so that the budgets count from the mean
# arrival with wires, and the wires are estimated again for the loads that they set.
set ::clock_tree_built 1
kit_set_wire_rc
estimate_parasitics -placement
read_sdc $func_sdc
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt

# Leave the scan enable free in the repairs, so that the shift paths get
# their hold repair too. Its setup belongs to the shift mode.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Repair setup, then hold at both corners
repair_design {*}[tool_option repair_design]
detailed_placement
estimate_parasitics -placement
tool_hook before_repair_timing
repair_timing -setup -setup_margin $setup_margin {*}[tool_option repair_timing]
repair_timing -hold -hold_margin $hold_margin {*}[tool_option repair_timing]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report and save
set timing_file $reports/cts_timing.txt
source $flow_root/flow/slice/timing_report.tcl
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
puts "cts: [expr {[clock seconds] - $stage_start}] s, written $build_dir/cts.odb"
