# Slice placement

# Assign slices to the grid cells, {column row} from the southwest
# Every slice has the same ports, so the numbers follow the distance of a cell's pins from the
# middle of the band, where the broadcast and the merge stand. Of two cells at equal distance
# the western one comes first, because it is also nearer the register port. The northeast cell
# stays free for the keep-out.
set slice_cells {
    u_slice0 {1 0}
    u_slice1 {1 1}
    u_slice2 {0 0}
    u_slice3 {2 0}
    u_slice4 {1 2}
    u_slice5 {0 1}
    u_slice6 {2 1}
    u_slice7 {0 2}
}
set slice_halo 1.08

set column_x {}
set row_y {}
for {set index 0} {$index < 3} {incr index} {
    lappend column_x [expr {$west_margin + $index * ([snap_up $slice_width $x_step] + $channel_x)}]
    lappend row_y [expr {$band + $index * ([snap_up $slice_height $row_height] + $channel_y)}]
}

# Check that the netlist holds exactly these slices
set found [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pme_slice"} continue
    $inst getName
}]]
if {$found ne [lsort [dict keys $slice_cells]]} {
    error "slice instances in the netlist are {$found}, the floorplan expects {[dict keys $slice_cells]}"
}

# Place every slice in R0, pins to the south
dict for {name cell} $slice_cells {
    lassign $cell column row
    place_macro -macro_name $name -location [list [lindex $column_x $column] [lindex $row_y $row]] \
        -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# Record the assignment
set record [open $out_dir/floorplan.txt a]
dict for {name cell} $slice_cells {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $record [format "%-9s column %d row %d at (%.3f, %.3f)" $name {*}$cell \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $record
