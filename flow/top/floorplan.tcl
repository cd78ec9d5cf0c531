# Top level floorplan

source [file dirname [info script]]/setup.tcl

read_verilog $::env(TOP_NETLIST)
link_design pme_top
read_sdc $::env(TOP_SDC)

# Size the die from the slice
# Three columns and three rows of slices with plain channels between them, the band below, and
# the die stretched to exactly 1.25:1. Horizontal sizes step on 0.432 um, the common pitch of
# the sites and the M5 tracks, so that every slice pin lands on a top track.
set block [ord::get_db_block]
set slice_master [[ord::get_db] findMaster pme_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

set x_step 0.432
set row_height 0.27
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

set channel_x [expr {floor(12.0 / $x_step) * $x_step}]
set channel_y [expr {floor(12.0 / $row_height) * $row_height}]
set band [snap_up 45.0 $row_height]
set side_margin [expr {6 * $x_step}]
set north_margin_least [expr {8 * $row_height}]
set core_margin [expr {4 * $row_height}]
set aspect 1.25

set width_least [expr {2 * $side_margin + 3 * [snap_up $slice_width $x_step] + 2 * $channel_x}]
set height_least [expr {$band + 3 * [snap_up $slice_height $row_height] + 2 * $channel_y + $north_margin_least}]

# Stretch the binding side to 1.25:1, with the height on a 4 nm step so that both sides are on grid
if {$width_least >= $aspect * $height_least} {
    set die_height [expr {ceil($width_least / $aspect / 0.004 - 1e-9) * 0.004}]
} else {
    set die_height [expr {ceil($height_least / 0.004 - 1e-9) * 0.004}]
}
set die_width [expr {$aspect * $die_height}]
set west_margin [expr {$side_margin + floor(($die_width - $width_least) / 2 / $x_step) * $x_step}]
set north_margin [expr {$die_height - $height_least + $north_margin_least}]

set core_box [list $core_margin $core_margin \
    [expr {$core_margin + floor(($die_width - 2 * $core_margin) / 0.054) * 0.054}] \
    [expr {$core_margin + floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Record the derivation
set record [open $out_dir/floorplan.txt w]
puts $record "slice          [format %.3f $slice_width] x [format %.3f $slice_height] um"
puts $record "channels       [format %.3f $channel_x] um between columns, [format %.3f $channel_y] um between rows"
puts $record "band           [format %.3f $band] um"
puts $record "width least    2 x [format %.3f $side_margin] + 3 x [format %.3f [snap_up $slice_width $x_step]] + 2 x [format %.3f $channel_x] = [format %.3f $width_least] um"
puts $record "height least   [format %.3f $band] + 3 x [format %.3f [snap_up $slice_height $row_height]] + 2 x [format %.3f $channel_y] + [format %.3f $north_margin_least] = [format %.3f $height_least] um"
puts $record "die            [format %.3f $die_width] x [format %.3f $die_height] um ([format %.4f [expr {$die_width / $die_height}]]:1)"
puts $record "margins        west [format %.3f $west_margin], north [format %.3f $north_margin] um"
puts $record "core           $core_box"
close $record

# Place the slices
source [file dirname [info script]]/slices.tcl

# Keep the northeast cell free
source [file dirname [info script]]/keepout.tcl

# Cut rows and place taps
# Row slivers beside the die edge are dropped, since no cell fits there and their rails would
# need straps of their own.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $slice_halo -halo_width_y $slice_halo -row_min_width 5

# Place the pins
source [file dirname [info script]]/pins.tcl

# Swap the top's own flops for scan flops
# The swap makes the flops anew, so it comes before they join the band's region.
source [file dirname [info script]]/scan.tcl
scan_swap_flops

# Rebuild the adders whose carry nothing reads
source [file dirname [info script]]/../common/adders.tcl
replace_sum_only_adders

# Fence the band
source [file dirname [info script]]/regions.tcl

# Build the power grid
source [file dirname [info script]]/pdn.tcl

# Hold the northeast cell free of logic until the fill
# Its 144,000 decoupling cells go in after detailed routing, so that placement, the tree and the
# router do not carry them. Until then a soft placement blockage keeps the placer out, and the
# floorplan check finds any repeater that legalisation puts there. A hard one fails the taps.
create_blockage -region $northeast_box -soft

# Save
report_design_area
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
