# Top level placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/broadcast.tcl

proc step_time {name start} {
    puts [format "time: %-22s %6.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

read_db $out_dir/floorplan.odb
read_sdc $::env(TOP_SDC)
top_wire_rc
top_dont_use
set block [ord::get_db_block]
set slice_names [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pme_slice"} continue
    $inst getName
}]]

# Place once by wire length to stitch the chains
set start [clock milliseconds]
global_placement -density 0.6 -skip_io
step_time "first placement" $start

# Stitch the scan chains by location
set start [clock milliseconds]
set chains [scan_stitch $slice_names]
step_time "scan stitch" $start

# Place again, timing driven, with the chains in
# The placer buffers nothing here. The band's region keeps out every cell that is no member, so
# its buffers would all land in the channels. At a density of 0.6 the middle of the band, where
# the merge and the payload pins meet, left some 50,000 markers in a trial detailed route; at
# 0.4 the band still has room to spare.
set start [clock milliseconds]
global_placement -density 0.4 -timing_driven -keep_resize_below_overflow 0
step_time "timing placement" $start

# Open the band to the repeaters
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Build the broadcast trees to the slices
set start [clock milliseconds]
estimate_parasitics -placement
broadcast_trees BUFx12f_ASAP7_75t_L
step_time "broadcast trees" $start

# Give the slice chains repeaters of their own, kept from later repair
# The wires between two repeaters keep to M4 to M7, whose resistance is half of M2's. Held to
# M6 and M7, they and the broadcast trees left some 250,000 markers in a trial detailed route,
# most at the pins of the band buffers below the slices.
set start [clock milliseconds]
lassign [scan_feedthroughs BUFx12f_ASAP7_75t_SL 140] feed_nets feed_long_nets
set feed_cells [get_cells *_feed*]
set_dont_touch [get_nets $feed_nets]
set_dont_touch $feed_cells
tool_hook upper_layers $feed_long_nets
step_time "scan feedthroughs" $start

# Buffer every port, and keep the buffers through the repairs
# Each port that switches meets a buffer of its own, which the repairs may neither resize nor
# remove (the electrical check at sign-off). The clock ports and the scan ports, whose nets are
# kept for their feedthroughs, are passed by; the feedthroughs' first and last repeaters stand at
# those ports.
set start [clock milliseconds]
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set port_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^(input|output)\d+$} [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend port_buffers $inst
    }
}
puts "place: [llength $port_buffers] port buffers"
step_time "port buffers" $start

# Repair slew, capacitance and long wires
# A slew limit of 200 ps, tighter than the kit's 320 ps, holds for the layout steps only. Without
# it long wires kept few repeaters, and the setup repair once left 530 um of bare wire into a
# slice pin.
set start [clock milliseconds]
set_max_transition 200 [current_design]
estimate_parasitics -placement
repair_design -max_wire_length 150
step_time "repair design" $start

# Legalise and repair setup, then the functional paths alone
# A repair that goes by the worst end stops at a scan port's path and leaves the merge's paths
# short. A second pass takes the functional paths alone, with the scan ports' repeaters held as
# they are. The constraints already hold no setup check from the scan inputs in this mode.
set start [clock milliseconds]
detailed_placement
estimate_parasitics -placement
tool_hook before_repair
repair_timing -setup -setup_margin $top_setup_margin -repair_tns 100
set feedthroughs [get_cells [scan_port_buffers]]
set_dont_touch $feedthroughs
set_false_path -to [get_ports scan_out*]
repair_timing -setup -setup_margin $top_setup_margin -repair_tns 100
unset_path_exceptions -to [get_ports scan_out*]
unset_dont_touch $feedthroughs
set_dont_touch $feed_cells
detailed_placement
check_placement
step_time "repair timing" $start

# Save, with the new cells on the supplies
global_connect
write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v

# Report timing at the slow corner
source [file dirname [info script]]/timing.tcl
