# Top level power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the bumps
# Bumps stand on a 50 um grid over the die, VDD and VSS in a checkerboard, with 16 um pads.
# M8 and M9 are thin, so their straps take the widest allowed (2 um) every 3.125 um, which
# puts two or three straps of each net under every pad.
set bump_pitch 50.0
set bump_pad 16.0
set bump_first 25.0
set strap_pair_pitch [expr {$bump_pitch / 8}]
set strap_width 2.0
set strap_gap [expr {$strap_pair_pitch / 2}]

# Build the core grid
# Rails in the band, channels and margins join M7 straps over the whole die. M7 is the only
# supply layer over the slices, and M8 and M9 make the mesh that the bumps feed. The M7 straps
# stand 2.7 um apart, so that every rail in a vertical channel meets both nets twice.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {2.7 - 0.544}] -pitch 5.4 -offset 2.0 \
    -starts_with POWER
foreach layer {M8 M9} {
    # Centre a pair on each bump column and row
    set offset [expr {$bump_first - $core_margin - $strap_gap / 2}]
    add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing [expr {$strap_gap - $strap_width}] \
        -pitch $strap_pair_pitch -offset $offset -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 grid
# Vias between M6 and M7 need a cut pitch of 78 nm, because the default array breaks V6 spacing.
define_pdn_grid -name slices -macro -cells pme_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# Write the bumps' feed points
# Each bump feeds every M9 strap of its own net under its pad, at points 4 um apart.
proc strap_centres {net layer} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend centres [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
    return $centres
}
set straps [dict create VDD [strap_centres VDD M9] VSS [strap_centres VSS M9]]
set sources [dict create VDD {} VSS {}]
set bump_count [dict create VDD 0 VSS 0]
for {set column 0} {$bump_first + $column * $bump_pitch + $bump_pad / 2 <= $die_width} {incr column} {
    for {set row 0} {$bump_first + $row * $bump_pitch + $bump_pad / 2 <= $die_height} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {$bump_first + $column * $bump_pitch}]
        set y [expr {$bump_first + $row * $bump_pitch}]
        dict incr bump_count $net
        foreach strap [dict get $straps $net] {
            lassign $strap strap_x strap_low strap_high
            if {abs($strap_x - $x) > ($bump_pad - $strap_width) / 2} continue
            for {set step -2} {$step <= 2} {incr step} {
                set point_y [expr {$y + 4.0 * $step}]
                if {$point_y < $strap_low || $point_y > $strap_high} continue
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
            }
        }
    }
}
set file [open $out_dir/power_sources.toml w]
puts $file "# Bumps on a [format %g $bump_pitch] um grid, VDD and VSS in a checkerboard, [format %g $bump_pad] um pads"
puts $file "# [dict get $bump_count VDD] VDD and [dict get $bump_count VSS] VSS bumps, feed points on the M9 straps under each pad"
puts $file {[power]}
foreach net {VDD VSS} {
    puts $file "sources.$net = \[\n    [join [dict get $sources $net] ",\n    "]\n\]"
}
close $file
