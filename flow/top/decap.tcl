# Northeast cell decoupling

# Find the northeast cell from the slices
# It spans from the east column and the north row of slices, less their halo, to the core's
# corner. The keep-out in its corner has no rows.
set block [ord::get_db_block]
set slice_columns {}
set slice_rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend slice_columns [[$inst getBBox] xMin]
    lappend slice_rows [[$inst getBBox] yMin]
}
set halo [ord::microns_to_dbu 1.08]
set core [$block getCoreArea]
set northeast_box [lmap value [list [expr {[lindex [lsort -integer -unique $slice_columns] 2] - $halo}] \
    [expr {[lindex [lsort -integer -unique $slice_rows] 2] - $halo}] [$core xMax] [$core yMax]] {
    ord::dbu_to_microns $value
}]

# Lift the placement blockage that held the cell free
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([ord::dbu_to_microns [$box xMin]] - [lindex $northeast_box 0]) < 0.01 &&
        abs([ord::dbu_to_microns [$box yMin]] - [lindex $northeast_box 1]) < 0.01} {
        odb::dbBlockage_destroy $blockage
    }
}

# Fill every free site of the cell outside the keep-out, largest cells first
# The cell holds no signal wire, and the decoupling cells' own metal is M1 only, below the
# lowest signal layer. Fillers close the last gaps.
set decap_masters [lmap name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    [ord::get_db] findMaster ${name}_ASAP7_75t_L
}]
lassign [lmap value $northeast_box { ord::microns_to_dbu $value }] fill_xmin fill_ymin fill_xmax fill_ymax

# Collect the taps already in the cell, by row
set taken [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $fill_xmin || [$box yMin] < $fill_ymin} continue
    if {[[$inst getMaster] isBlock]} continue
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set decap_count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $fill_ymin || [$box xMax] <= $fill_xmin} continue
    set site_width [[$row getSite] getWidth]
    set row_x [lindex [$row getOrigin] 0]
    set start [expr {$row_x + (max($fill_xmin, $row_x) - $row_x + $site_width - 1) / $site_width * $site_width}]
    set end [expr {min([$box xMax], $fill_xmax)}]

    # Walk the free stretches between taps
    set blocked [lsort -integer -index 0 [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]]
    lappend blocked [list $end $end]
    set x $start
    foreach stretch $blocked {
        lassign $stretch stop next
        while {$x < $stop} {
            set placed 0
            foreach master $decap_masters {
                if {$x + [$master getWidth] > $stop} continue
                set inst [odb::dbInst_create $block $master decap_northeast_$decap_count]
                $inst setOrient [$row getOrient]
                $inst setLocation $x [$box yMin]
                $inst setPlacementStatus FIRM
                incr decap_count
                incr x [$master getWidth]
                set placed 1
                break
            }
            if {!$placed} break
        }
        set x [expr {max($x, $next)}]
    }
}
global_connect
puts "decap: $decap_count cells in the northeast cell"
