# Slice placement

source [file dirname [info script]]/settings.tcl
source $flow_root/flow/common/scan.tcl
source $flow_root/flow/common/checks.tcl
set_thread_count $thread_count
set reports $build_dir/reports
file mkdir $reports
set stage_start [clock seconds]

# Load the floorplan
kit_read slow
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
check_read_sdc place $func_sdc
kit_set_wire_rc
set_dont_use $dont_use_cells

# Check macros and supplies before placing
check_macros place
check_supplies place
check_end place

# Hold the port, lane, state and mask registers where the floorplan wants them
source $flow_root/flow/slice/port_registers.tcl
source $flow_root/flow/slice/anchors.tcl
if {$lane_regions} {
  source $flow_root/flow/slice/regions.tcl
}

# Place globally, then buffer the masks and R by the channels that their
# loads were placed in, and stitch the chains by location. The stitch joins
# the crossing registers' outputs too, so their nets are opened for it.
global_placement -density $place_density -timing_driven
source $flow_root/flow/slice/crossings.tcl
foreach net $mask_nets {
  $net setDoNotTouch 0
}
set chain_lengths [scan_stitch_chains $scan_chains $scan_chain_limit "scan_in\[%d\]" "scan_out\[%d\]"]
foreach net $mask_nets {
  $net setDoNotTouch 1
}
global_connect
global_placement -density $place_density -incremental -timing_driven
check_constraints place $reports/place_check_setup.txt
check_end place

# Drop the regions once the cells are in their channels, so that repair
# buffers and legalization may use any row
foreach region [$block getRegions] {
  foreach region_group [$region getGroups] {
    foreach inst [$region_group getInsts] {
      $region_group removeInst $inst
    }
    odb::dbGroup_destroy $region_group
  }
  odb::dbRegion_destroy $region
}

# Free the held cells for legalization
foreach cell [concat $anchored $held_registers $mask_buffers] {
  $cell setPlacementStatus PLACED
}

# Buffer the scan enable and repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)\d+$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
repair_design {*}[tool_option repair_design]
detailed_placement
estimate_parasitics -placement
tool_hook before_repair_timing
repair_timing -setup -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report and save
source $flow_root/flow/slice/timing_report.tcl
set chain_file [open $reports/scan_chains.txt w]
puts $chain_file "chains [llength $chain_lengths] lengths $chain_lengths"
close $chain_file
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
puts "place: [expr {[clock seconds] - $stage_start}] s, written $build_dir/place.odb"
