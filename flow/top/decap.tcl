# Northeast cell decoupling

# Fill every free site of the cell outside the keep-out, largest cells first
# Fillers close the last gaps, so that no later step finds a site for logic there.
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
