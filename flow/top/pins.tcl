# Top level pins

# Return the port names of a bus pattern in bit order
proc port_names {pattern} {
    set names [lmap port [get_ports -quiet $pattern] { get_name $port }]
    lsort -dictionary $names
}

# Spread ports in order and evenly over a stretch of an edge, south on M5 and west on M4
proc spread_pins {names edge from to} {
    set step [expr {($to - $from) / [llength $names]}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        if {$edge eq "south"} {
            place_pin -pin_name $name -layer M5 -location [list $position 0] -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer M4 -location [list 0 $position] -force_to_die_boundary
        }
        set position [expr {$position + $step}]
    }
}

set middle [expr {$die_width / 2}]

# Fix the clocks and resets
# Both clock roots stand together in the middle of the south edge, so that the two trees start
# from one place and can be balanced. The register port's reset enters near its registers.
place_pin -pin_name clk_core -layer M5 -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name clk_axi -layer M5 -location [list [expr {$middle - 3}] 0] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer M5 -location [list [expr {$middle + 3}] 0] -force_to_die_boundary
place_pin -pin_name rst_axi_n -layer M5 -location [list [expr {[lindex $column_x 0] + 40}] 0] -force_to_die_boundary

# Put the payload ports in the middle of the south edge
set payload_in [concat [port_names in_valid] [port_names in_ready] [port_names in_sop] [port_names in_eop] \
    [port_names in_keep*] [port_names in_data*]]
set payload_out [concat [port_names out_valid] [port_names out_ready] [port_names out_record*]]
spread_pins $payload_in south [expr {$middle - 130}] [expr {$middle - 6}]
spread_pins $payload_out south [expr {$middle + 6}] [expr {$middle + 70}]

# Put the register port on the west edge of the band
set axi_ports {}
foreach channel {aw w b ar r} {
    lappend axi_ports {*}[port_names axi_${channel}valid] {*}[port_names axi_${channel}ready]
    foreach field {addr data strb resp} {
        lappend axi_ports {*}[port_names axi_${channel}${field}*]
    }
}
spread_pins $axi_ports west [expr {$core_margin + 0.5}] 27

# Put each slice's scan ports where its channel meets the west edge
# A row's pins face the band (row 0) or the channel below it, so its chains enter there. The
# band also takes the scan enable and the top's own chains 64 to 71.
set band_scan [port_names scan_en]
for {set chain 64} {$chain < 72} {incr chain} {
    lappend band_scan scan_in\[$chain\] scan_out\[$chain\]
}
set scan_rows [list $band_scan {} {}]
foreach column {0 1 2} {
    dict for {name cell} $slice_cells {
        lassign $cell slice_column row
        if {$slice_column != $column} continue
        regexp {(\d+)$} $name -> slice
        set ports {}
        for {set chain 0} {$chain < 8} {incr chain} {
            lappend ports scan_in\[[expr {8 * $slice + $chain}]\] scan_out\[[expr {8 * $slice + $chain}]\]
        }
        lset scan_rows $row [concat [lindex $scan_rows $row] $ports]
    }
}
spread_pins [lindex $scan_rows 0] west 27.5 [expr {$band - 0.5}]
for {set row 1} {$row < 3} {incr row} {
    set top [expr {[lindex $row_y $row] - $slice_halo}]
    spread_pins [lindex $scan_rows $row] west [expr {$top - $channel_y + 2 * $slice_halo}] $top
}

# Check that every port has its pin
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED FIRM}} {
        error "port [$bterm getName] has no pin"
    }
}
