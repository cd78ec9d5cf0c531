# Northeast keep-out

# Mark the keep-out and the cell around it
# The sensor and process monitor take 80 x 80 um in the die's corner, free of cells and of
# routing up to M7. The rest of the cell takes decoupling cells at the fill (decap.tcl).
set keepout_size 80.0
set keepout_box [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] \
    $die_width $die_height]
set northeast_box [list [expr {[lindex $column_x 2] - $slice_halo}] [expr {[lindex $row_y 2] - $slice_halo}] \
    [lindex $core_box 2] [lindex $core_box 3]]

# Block placement in the keep-out
create_blockage -region $keepout_box

# Block routing in the keep-out
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    create_obstruction -region $keepout_box -layer $layer
}

# Cut the rows at the keep-out
set keepout_xmin [ord::microns_to_dbu [lindex $keepout_box 0]]
set keepout_ymin [ord::microns_to_dbu [lindex $keepout_box 1]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_ymin || [$box xMax] <= $keepout_xmin} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set origin [$row getOrigin]
    set sites [expr {($keepout_xmin - [lindex $origin 0]) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
    }
}
