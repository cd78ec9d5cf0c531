# Slice register anchors

# Find the channels, the east column and the pin heights from the macros
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
array unset ram
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $macro_low_pattern $name -> lane]} {
    set ram(low,$lane) $inst
  } elseif {[regexp $macro_high_pattern $name -> lane]} {
    set ram(high,$lane) $inst
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc pin_height {inst term} {
  set box [[$inst findITerm $term] getBBox]
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set channel 0} {$channel < $lanes / 2} {incr channel} {
  set west [$ram(low,[expr {2 * $channel}]) getBBox]
  set east [$ram(low,[expr {2 * $channel + 1}]) getBBox]
  set channel_west($channel) [expr {[um [$west xMax]] + $macro_pin_halo}]
  set channel_east($channel) [expr {[um [$east xMin]] - $macro_pin_halo}]
  set channel_mid($channel) [expr {($channel_west($channel) + $channel_east($channel)) / 2}]
}
set column_west [expr {[um [[$ram(low,[expr {$lanes - 1}]) getBBox] xMax]] + $macro_pin_halo}]
set column_east [um [$core xMax]]

# Read height of each pattern bit, south row then north row
set row_bits 128
proc read_height {bit} {
  global ram row_bits
  if {$bit < $row_bits} {
    return [pin_height $ram(low,0) "rd_out\[$bit\]"]
  }
  return [pin_height $ram(high,0) "rd_out\[[expr {$bit - $row_bits}]\]"]
}

# Heights at which R returns west, clear of the read pins where the chains
# run east. The south bits return over the south row's write data, the
# north bits over the north read pins that no pattern bit uses.
proc return_height {bit} {
  global ram row_bits pattern_bits
  if {$bit < $row_bits} {
    return [pin_height $ram(low,0) "wd_in\[$bit\]"]
  }
  set spare [expr {$bit - $row_bits + ($pattern_bits - $row_bits)}]
  if {$spare >= $row_bits} {
    error "anchors: no spare read pin above bit $bit"
  }
  return [pin_height $ram(high,0) "rd_out\[$spare\]"]
}

# Heights of the masks, clear of the read pins: B of the south bits over
# the south row's write data, E of the south bits over the north row's,
# both masks of the north bits with R over the spare north read pins
proc mask_height {mask bit} {
  global ram row_bits
  if {$bit >= $row_bits} {
    return [return_height $bit]
  }
  set row [expr {$mask eq "boundary" ? "low" : "high"}]
  return [pin_height $ram($row,0) "wd_in\[$bit\]"]
}

# Count the pattern bits from the report mask
set pattern_bits 0
foreach inst [$block getInsts] {
  if {[regexp {^u_config\.report_mask\\?\[(\d+)\\?\]} [$inst getName] -> bit] && $bit >= $pattern_bits} {
    set pattern_bits [expr {$bit + 1}]
  }
}
if {$pattern_bits < 2} {
  error "anchors: no report mask found"
}

set read_middle [expr {([read_height [expr {$row_bits - 1}]] + [read_height [expr {$pattern_bits - 1}]]) / 2}]

# Place one register for global placement, held until legalization
set held_registers {}
set late_anchors {}
proc anchor {inst x y} {
  global dbu held_registers
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int(round($x * $dbu)) - $width / 2}] [expr {int(round($y * $dbu))}]
  $inst setPlacementStatus FIRM
  lappend held_registers $inst
}

# Hold M beside its lane's read pins and R with R_prev in the east column.
# The masks go to their own heights once the placement shows their loads.
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_match\.g_lane\\?\[(\d)\\?\]\.stored\\?\[(\d+)\\?\]} $name -> lane bit]} {
    set channel [expr {$lane / 2}]
    set share [expr {$lane % 2 ? 0.65 : 0.35}]
    set x [expr {$channel_west($channel) + $share * ($channel_east($channel) - $channel_west($channel))}]
    anchor $inst $x [read_height $bit]
    dict incr counts match
  } elseif {[regexp {^u_compute\.(state|saved)\\?\[(\d+)\\?\]} $name -> register bit]} {
    set share [expr {$register eq "state" ? 0.3 : 0.7}]
    anchor $inst [expr {$column_west + $share * ($column_east - $column_west)}] [return_height $bit]
    if {$register eq "state"} {
      set cross_height($name) [return_height $bit]
      set cross_channel($name) [expr {$lanes / 2}]
      set cross_offset($name) 0.0
    }
    dict incr counts state
  } elseif {[regexp {^u_config\.(boundary|report_mask)\\?\[(\d+)\\?\]} $name -> register bit]} {
    set mask [expr {$register eq "boundary" ? "boundary" : "report"}]
    set cross_height($name) [mask_height $mask $bit]
    set cross_channel($name) [expr {$bit % ($lanes / 2)}]
    set cross_offset($name) [expr {$mask eq "boundary" ? -3.0 : 3.0}]
    lappend late_anchors $inst
    dict incr counts mask
  } elseif {[regexp {^u_compute\.g_channel\\?\[(\d)\\?\]\.lanes} $name -> channel]} {
    anchor $inst $channel_mid($channel) $read_middle
    dict incr counts control
  } elseif {[regexp {^u_compute\.(slot_first|fresh)} $name]} {
    anchor $inst $channel_mid(0) $read_middle
    dict incr counts control
  }
}
puts "anchors: $pattern_bits pattern bits, [llength $held_registers] registers held, [llength $late_anchors] held after placement: $counts"
