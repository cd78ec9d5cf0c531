# Band regions

# Fence the top's own logic in the band
# The first placements drew the broadcast, the merge and the registers up into the channels
# beside u_slice0, towards the middle of the eight slices' pins, and left the channels without
# room for repeaters. Every cell of the netlist stands in the band, and only the repeaters that
# the repair adds later may go into the channels. The registers of the register port and of the
# register file keep to the band's west end, by the AXI pins. Only registers carry their
# module's name in the netlist, so their logic finds its own place.
set band_top [expr {[lindex $row_y 0] - $slice_halo}]
set west_end 150.0
lassign $core_box core_xmin core_ymin core_xmax core_ymax

# Make an inclusive region with one box
proc band_region {name xmin xmax} {
    global block core_ymin band_top
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value [list $xmin $core_ymin $xmax $band_top] {
        ord::microns_to_dbu $value
    }]
    odb::dbGroup_create $region $name
}

# Share the cells out, registers of the register port west and all else east of it
# The two boxes must not overlap, or the detailed placer fails on the cells of both.
set band_group [band_region band $west_end $core_xmax]
set west_group [band_region west_end $core_xmin $west_end]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[$master isSequential] && [regexp {^u_(axi_slave|registers)\.} [$inst getName]]} {
        $west_group addInst $inst
    } else {
        $band_group addInst $inst
    }
}
puts "regions: [llength [$band_group getInsts]] cells in the band, [llength [$west_group getInsts]] at its west end"
