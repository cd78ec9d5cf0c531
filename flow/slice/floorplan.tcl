# Slice floorplan

source [file dirname [info script]]/settings.tcl
source $flow_root/flow/common/scan.tcl
source $flow_root/flow/common/adders.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports

# Read the netlist
kit_read slow
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macros by master and name
set ram_master [[ord::get_db] findMaster $kit_ram_master]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
array unset ram
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $ram_master} {
    continue
  }
  set name [$inst getName]
  if {[regexp $macro_low_pattern $name -> lane]} {
    set ram(low,$lane) $inst
  } elseif {[regexp $macro_high_pattern $name -> lane]} {
    set ram(high,$lane) $inst
  } else {
    error "floorplan: macro $name matches neither table row"
  }
}
if {[array size ram] != $macro_rows * $lanes} {
  error "floorplan: found [array size ram] table macros, expected [expr {$macro_rows * $lanes}]"
}

# Derive the outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site [[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area_goal [expr {($cell_area + $macro_area) / $target_utilization}]
set pin_grid 0.048
set rows [expr {int(ceil(($band_height + $macro_rows * $ram_height + $pin_grid / 2) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area_goal / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set derivation [format "cells %.1f um2, macros %.1f um2, goal core %.1f um2 at %.0f%%, core %.3f x %.3f um (%d rows of %d sites), start utilization %.1f%%" \
  $cell_area $macro_area $core_area_goal [expr {100 * $target_utilization}] $core_width $core_height $rows $sites \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts "floorplan: $derivation"

set die_height [expr {$core_height + $core_margin_bottom}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $core_width $die_height] \
  -core_area [list 0 $core_margin_bottom $core_width $die_height]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Make routing tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

# Lay out the lanes west to east. Macro pairs face a channel, the pairs
# stand back to back, and the east column beyond lane 7 is meant for R.
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
set macro_width_total [expr {$lanes * $ram_width}]
set channels [expr {$lanes / 2}]
set channel_width [expr {($core_width - $macro_width_total - $lanes * $site_width) / ($channels + $east_column_share)}]
set x $core_x
for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_x($lane) [snap_up $x $site_width]
  set x [expr {$lane_x($lane) + $ram_width}]
  if {$lane % 2 == 0} {
    set x [expr {$x + $channel_width}]
  }
}
set east_column [expr {$core_x + $core_width - $x}]
puts [format "floorplan: channel width %.2f um, east column %.2f um" $channel_width $east_column]
if {$east_column < 0.5 * $channel_width * $east_column_share} {
  error "floorplan: no room for the east column"
}

# Put the macros on M4 pin tracks: an R0 or MY macro at a multiple of
# 0.048 um, an MX or R180 macro 0.024 um off it, since its pins count
# down from the top edge.
set high_y [expr {floor(($core_top - $ram_height) / $pin_grid + 1e-6) * $pin_grid}]
set low_y [expr {$high_y - $ram_height - $pin_grid / 2}]
foreach row {low high} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set parity [expr {$lane % 2 ? "odd" : "even"}]
    set y [expr {$row eq "low" ? $low_y : $high_y}]
    place_macro -macro_name [$ram($row,$lane) getName] -location [list $lane_x($lane) $y] \
      -orientation $macro_orient($row,$parity) -exact
    $ram($row,$lane) setPlacementStatus FIRM
  }
}
set band_top $low_y
puts [format "floorplan: band %.2f um, south row at y %.3f, north row at y %.3f" [expr {$band_top - $core_y}] $low_y $high_y]

# Place pins
source $flow_root/flow/slice/pins.tcl

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_pin_halo -halo_width_y [expr {2 * $row_height}]

# Build the power grid
source $flow_root/flow/slice/grid.tcl

# Swap in scan flops
if {[scan_swap_flops $scan_flop_map scan_en] > 0} {
  error "floorplan: flops without a scan twin"
}
replace_sum_only_adders
global_connect

# Record the outline
set report [open $build_dir/reports/floorplan.txt w]
puts $report "$derivation"
puts $report [format "die %.3f x %.3f um" [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]
puts $report [format "channel %.2f um, east column %.2f um, band %.2f um" $channel_width $east_column [expr {$band_top - $core_y}]]
foreach row {low high} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set inst $ram($row,$lane)
    lassign [$inst getLocation] x y
    puts $report [format "%s %.3f %.3f %s" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
  }
}
close $report

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
puts "floorplan: written $build_dir/floorplan.odb"
