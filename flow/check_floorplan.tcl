# Slice floorplan and scan check

source [file dirname [info script]]/slice/settings.tcl
source $flow_root/flow/common/scan.tcl
set def_file [setting_env CHECK_DEF $build_dir/place.def]
set stage [setting_env CHECK_STAGE place]
set failures 0

proc figure {name value {unit ""}} {
  puts [format "check: %-28s %s %s" $name $value $unit]
}

proc miss {message} {
  global failures
  incr failures
  puts "check: FAIL $message"
}

# Read the layout
puts "check: $def_file ($stage)"
read_lef $kit_tech_lef
foreach lef [kit_cell_lefs] {
  read_lef $lef
}
read_lef $kit_dir/lef/$kit_ram_master.lef
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
figure die_um "[format %.3f [um [$die dx]]] x [format %.3f [um [$die dy]]]"

# Utilization: cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
  set name [$master getName]
  if {[string match SDFH* $name]} {
    incr flops
  } elseif {[string match DFF* $name]} {
    incr plain_flops
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
figure utilization_pct [format %.1f [expr {100 * $utilization}]] %
if {$stage eq "floorplan"} {
  if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    miss [format "utilization %.1f%% is not %.0f%% within %.1f points" [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
  }
} elseif {$utilization > $utilization_limit} {
  miss [format "utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}

# Macros: count, rows, orientation, lane order and keep-outs
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $kit_ram_master} {
    continue
  }
  set name [$inst getName]
  if {[regexp $macro_low_pattern $name -> lane]} {
    set row low
  } elseif {[regexp $macro_high_pattern $name -> lane]} {
    set row high
  } else {
    miss "macro $name has no table row"
    continue
  }
  set ram($row,$lane) $inst
  lappend rams $inst
}
figure macros [llength $rams]
if {[llength $rams] != $macro_rows * $lanes} {
  miss "[llength $rams] table macros, not [expr {$macro_rows * $lanes}]"
}
foreach row {low high} {
  set previous_x -1
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {![info exists ram($row,$lane)]} {
      miss "no $row macro for lane $lane"
      continue
    }
    set inst $ram($row,$lane)
    set box [$inst getBBox]
    set parity [expr {$lane % 2 ? "odd" : "even"}]
    set orient [$inst getOrient]
    if {$orient ne $macro_orient($row,$parity)} {
      miss "macro [$inst getName] orientation $orient, not $macro_orient($row,$parity)"
    }
    if {[$box xMin] <= $previous_x} {
      miss "macro [$inst getName] is not east of lane [expr {$lane - 1}]"
    }
    set previous_x [$box xMin]
    set row_y($row,$lane) [$box yMin]
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![info exists ram(low,$lane)] || ![info exists ram(high,$lane)]} {
    continue
  }
  set low_box [$ram(low,$lane) getBBox]
  set high_box [$ram(high,$lane) getBBox]
  if {[$low_box xMin] != [$high_box xMin]} {
    miss "lane $lane macros stand at different x"
  }
  if {[$high_box yMin] < [$low_box yMax]} {
    miss "lane $lane north macro is not above its south macro"
  }
  if {$row_y(low,$lane) != $row_y(low,0) || $row_y(high,$lane) != $row_y(high,0)} {
    miss "lane $lane macros are out of their row"
  }
}
set band [expr {[llength $rams] ? [um [expr {$row_y(low,0) - [$core yMin]}]] : 0}]
figure band_um [format %.2f $band]

set halo_x [expr {int($macro_pin_halo * $dbu)}]
set halo_y [expr {int(2 * 0.27 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach ram_inst $rams {
    set keep [$ram_inst getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
      if {$intruders <= 5} {
        puts "check: [$inst getName] lies in the keep-out of [$ram_inst getName]"
      }
    }
  }
}
figure keepout_intruders $intruders
if {$intruders} {
  miss "$intruders cells inside macro keep-outs"
}

# Pins: signals on the south edge on a vertical layer, supplies on the top supply layer
set off_edge 0
set clock_x ""
set signal_pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$supply} {
        if {$layer ne $max_supply_layer} {
          miss "supply pin [$bterm getName] on $layer"
        }
        continue
      }
      incr signal_pins
      if {[$shape yMin] != [$die yMin] || [[$shape getTechLayer] getDirection] ne "VERTICAL" || $layer ne $pin_layer} {
        incr off_edge
        if {$off_edge <= 5} {
          puts "check: pin [$bterm getName] on $layer at ([um [$shape xMin]], [um [$shape yMin]])"
        }
      }
      if {[$bterm getName] eq "clk_core"} {
        set clock_x [um [expr {([$shape xMin] + [$shape xMax]) / 2 - [$die xMin]}]]
      }
    }
  }
}
figure signal_pins $signal_pins
figure pins_off_south_edge $off_edge
if {$off_edge} {
  miss "$off_edge signal pins off the south edge or off $pin_layer"
}
if {$clock_x eq ""} {
  miss "clk_core has no pin"
} else {
  set clock_share [expr {$clock_x / [um [$die dx]]}]
  figure clock_pin_position [format %.2f $clock_share] "of the width"
  if {abs($clock_share - 0.5) > 0.1} {
    miss "clk_core is not near the middle of the south edge"
  }
}

# Layers: nothing above the top routing and supply layers
set top_level [[[$block getTech] findLayer $max_route_layer] getRoutingLevel]
set high_layers {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend high_layers [$layer getName]
  }
}
set high_shapes 0
set def_channel [open $def_file]
while {[gets $def_channel line] >= 0} {
  if {[regexp {^\s*TRACKS} $line]} {
    continue
  }
  foreach layer $high_layers {
    if {[regexp "\\m$layer\\M" $line]} {
      incr high_shapes
    }
  }
}
close $def_channel
figure shapes_above_top_layer $high_shapes
figure route_layers "$min_route_layer-$max_route_layer, supply up to $max_supply_layer"
if {$high_shapes} {
  miss "$high_shapes shapes above $max_route_layer"
}
if {$max_route_layer ne "M6" || $max_supply_layer ne "M6"} {
  miss "the flow's top layers are $max_route_layer and $max_supply_layer, not M6"
}

# Scan: every flop swapped, and after placement the chains
figure scan_flops $flops
figure plain_flops $plain_flops
if {$plain_flops} {
  miss "$plain_flops flops without scan"
}
if {$flops > $scan_chains * $scan_chain_limit} {
  miss "$flops scan flops exceed $scan_chains chains of $scan_chain_limit"
}
# The next scan flop on a net, through buffers and inverters
proc next_scan_flop {net} {
  set front [list $net]
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          return $inst
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set front $next
  }
  return ""
}

proc reaches_port {net port {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth >= 12} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [reaches_port $out $port [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

if {$stage ne "floorplan"} {
  set chained 0
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      miss "scan_in\[$chain\] is not connected"
      lappend lengths 0
      continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    array unset seen
    while {1} {
      set next [next_scan_flop $net]
      if {$next eq "" || [info exists seen([$next getId])]} {
        break
      }
      set seen([$next getId]) 1
      incr length
      lappend clocks [scan_clock_root $next]
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    set end_ok [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
    set clocks [lsort -unique $clocks]
    figure "chain_${chain}_flops" $length "clock [join $clocks ,]"
    lappend lengths $length
    incr chained $length
    if {$length > $scan_chain_limit} {
      miss "chain $chain holds $length flops, over $scan_chain_limit"
    }
    if {[llength $clocks] != 1 || $clocks eq ""} {
      miss "chain $chain mixes or lacks clocks: $clocks"
    }
    if {!$end_ok} {
      miss "chain $chain does not reach scan_out\[$chain\]"
    }
  }
  figure chained_flops $chained
  if {$chained != $flops} {
    miss "[expr {$flops - $chained}] scan flops in no chain"
  }
}

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all pass"
exit 0
