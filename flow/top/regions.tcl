# Band region

# Fence the top's own logic in the band
# The first placements drew the broadcast, the merge and the registers up into the channels
# beside u_slice0, towards the middle of the eight slices' pins, and left the channels without
# room for repeaters. Every cell of the netlist stands in the band, and only the repeaters that
# the repair adds later may go into the channels.
# The band has one region only. A second one for the register port's registers at the west
# end kept their logic east of it, so that some 2,800 nets crossed its edge, about the whole
# horizontal capacity of the band there, and global routing overflowed at that edge.
set band_top [expr {[lindex $row_y 0] - $slice_halo}]
lassign $core_box core_xmin core_ymin core_xmax core_ymax

set band_region [odb::dbRegion_create $block band]
$band_region setRegionType INCLUSIVE
odb::dbBox_create $band_region {*}[lmap value [list $core_xmin $core_ymin $core_xmax $band_top] {
    ord::microns_to_dbu $value
}]
set band_group [odb::dbGroup_create $band_region band]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    $band_group addInst $inst
}
puts "regions: [llength [$band_group getInsts]] cells in the band"
