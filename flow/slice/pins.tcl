# Slice pins

proc port_bits {block name} {
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  while {[$block findBTerm "$name\[[llength $bits]\]"] ne "NULL"} {
    lappend bits "$name\[[llength $bits]\]"
  }
  return $bits
}

# Order the south edge by the band's data flow: beats in the west,
# configuration with the clock in the middle, matches in the east.
set west_ports {beat_valid beat_first beat_lanes beat_number beat_data beat_credit
                cfg_valid cfg_op cfg_index cfg_lane cfg_word cfg_wdata}
set east_ports {cfg_done cfg_rdata match_credit match_valid match_beat match_lane match_bit
                progress_beat progress_lane reject_pulse}
set middle_ports {rst_core_n clk_core scan_en}
set west_pins {}
foreach port $west_ports {
  set west_pins [concat $west_pins [port_bits $block $port]]
}
set east_pins {}
foreach port $east_ports {
  set east_pins [concat $east_pins [port_bits $block $port]]
}
set functional [concat $west_pins $east_pins]
set scan_pin_count [expr {2 * $scan_chains}]
set pin_count [expr {[llength $functional] + [llength $middle_ports] + $scan_pin_count}]
set middle [expr {$pin_count / 2 - 1}]
set ordered [concat [lrange $functional 0 [expr {$middle - 1}]] $middle_ports [lrange $functional $middle end]]

# Put every chain's ports at the west end of the edge
# The top's scan ports are on its west edge, so these pins face them, and each chain starts
# and ends on a flop beside its pins.
set scan_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set ordered [concat $scan_pins $ordered]

# Check that every signal port has a place
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $ordered $name] < 0} {
    error "pins: port $name has no place in the order"
  }
}

# Spread the pins evenly on M5 tracks clear of the M5 straps
set edge_first [expr {$core_x + $pin_corner_keepout}]
set edge_last [expr {$core_x + $core_width - $pin_corner_keepout}]
set pitch [expr {($edge_last - $edge_first) / ([llength $ordered] - 1)}]
set track_pitch 0.048
set track_offset 0.012
proc clear_of_straps {x} {
  global strap_m5_offset strap_m5_pitch strap_m5_width strap_m5_spacing core_x
  set local [expr {fmod($x - $core_x - $strap_m5_offset, $strap_m5_pitch)}]
  if {$local < 0} {
    set local [expr {$local + $strap_m5_pitch}]
  }
  set strap_end [expr {2 * $strap_m5_width + $strap_m5_spacing}]
  return [expr {$local > $strap_end + 0.1 && $local < $strap_m5_pitch - 0.1}]
}
set last_x -1.0
set pin_file [open $build_dir/reports/pins.txt w]
foreach name $ordered {
  set index [lsearch -exact $ordered $name]
  set x [expr {$edge_first + $index * $pitch}]
  set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
  while {![clear_of_straps $x] || $x < $last_x + 2 * $track_pitch} {
    set x [expr {$x + $track_pitch}]
  }
  set last_x $x
  place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
  puts $pin_file [format "%-16s %9.3f" $name $x]
}
close $pin_file
puts "pins: [llength $ordered] pins on the south edge at a pitch of [format %.3f $pitch] um"
