# Slice crossing buffers

# Channel whose rows hold a point, the east column as one past the last,
# or -1 in the band
proc channel_at {x y} {
  global channel_west channel_east column_west lanes macro_pin_halo read_low
  if {$y < $read_low} {
    return -1
  }
  if {$x >= $column_west - $macro_pin_halo} {
    return [expr {$lanes / 2}]
  }
  for {set channel 0} {$channel < $lanes / 2} {incr channel} {
    if {$x >= $channel_west($channel) - $macro_pin_halo && $x <= $channel_east($channel) + $macro_pin_halo} {
      return $channel
    }
  }
  return -1
}

# Net that a register spreads over the channels, behind the inverters and
# buffers that follow it alone
proc spread_net {inst} {
  set net [[$inst findITerm QN] getNet]
  set trail {}
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set next [[lindex $loads 0] getInst]
    if {![regexp {^(INV|BUF)} [[$next getMaster] getName]]} {
      break
    }
    lappend trail $next
    set net [[$next findITerm Y] getNet]
  }
  return [list $net $trail]
}

# Give each other channel that reads a mask bit or R a buffer at the
# register's own height, so that the wire crosses the macros there and turns
# inside the channel. Left to itself the router runs these wires along the
# read pins beside the chains, where M6 has no room for them.
set read_low [expr {[read_height [expr {$row_bits - 1}]] - 10.0}]
set buffer_master [[ord::get_db] findMaster $mask_buffer_master]
set mask_buffers {}
set mask_nets {}
foreach inst [concat $held_registers $late_anchors] {
  set name [$inst getName]
  if {![info exists cross_height($name)]} {
    continue
  }
  if {[lsearch -exact $late_anchors $inst] >= 0} {
    anchor $inst [expr {$channel_mid($cross_channel($name)) + $cross_offset($name)}] $cross_height($name)
  }
  lassign [spread_net $inst] net trail
  if {$net eq "NULL"} {
    continue
  }
  set y [expr {int(round($cross_height($name) * $dbu))}]
  lassign [$inst getLocation] x
  foreach cell $trail {
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    lappend mask_buffers $cell
  }

  # Drive the crossing strongly, since the repairs may not touch it
  set driver [expr {[llength $trail] ? [lindex $trail end] : $inst}]
  set kind [lindex [regexp -inline {^(INV|BUF|SDFH)} [[$driver getMaster] getName]] 1]
  $driver swapMaster [[ord::get_db] findMaster [dict get $mask_drivers $kind]]

  # Sort the loads by the channel that they were placed in
  array unset loads
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] load_x load_y
    set channel [channel_at [um $load_x] [um $load_y]]
    if {$channel >= 0 && $channel != $cross_channel($name)} {
      lappend loads($channel) $iterm
    }
  }
  foreach channel [array names loads] {
    set label "cross_[llength $mask_nets]_$channel"
    set buffer [odb::dbInst_create $block $buffer_master ${label}_buffer]
    set branch [odb::dbNet_create $block ${label}_branch]
    foreach iterm $loads($channel) {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    set buffer_x [expr {$channel < $lanes / 2 ? $channel_mid($channel) : ($column_west + $column_east) / 2}]
    $buffer setLocation [expr {int(round(($buffer_x + $cross_offset($name)) * $dbu))}] $y
    $buffer setPlacementStatus FIRM
    lappend mask_buffers $buffer
  }
  lappend mask_nets $net
}

# Keep the repairs off the crossing nets and their buffers
foreach net $mask_nets {
  $net setDoNotTouch 1
}
foreach cell $mask_buffers {
  $cell setDoNotTouch 1
}
global_connect
puts "crossings: [llength $mask_buffers] cells on [llength $mask_nets] nets of the masks and R"

