# Broadcast trees to the slices

# Give every net that feeds several slices a tree along the columns
# The repair's own trees for these nets were chains through all eight slices: the beat bit to
# u_slice2 ran up the channel to the north row, west along it and down the west margin, 1,100 um
# for a pin 300 um from its register. Here each column gets a buffer in the band under its
# pins, which drives the south slice's pin and a second buffer in the channel above that slice,
# which drives the middle and north slices' pins. Both wires over a slice are plain M7 of about
# 200 um, and the buffers and their nets are kept from later repair, which would otherwise cut
# those wires with buffers that land in no row. The register's own net to the band buffers is
# left to the repair, since it runs in the band. The buffers of successive nets stand in five
# tiers 2.16 um apart: in one line under the pins, their way up to M7 and to the pins left the
# detailed router with more nets than tracks there. Nets and buffers take different names,
# since a netlist cannot hold a wire and an instance of one name.
proc broadcast_trees {buffer_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_name]

    # Find the slices' columns and rows
    set slices {}
    set columns {}
    set rows {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend slices $inst
        lappend columns [$box xMin]
        lappend rows [$box yMin]
    }
    set columns [lsort -integer -unique $columns]
    set rows [lsort -integer -unique $rows]
    set slice_height [[[lindex $slices 0] getBBox] getDY]
    set band_y [expr {[lindex $rows 0] - [ord::microns_to_dbu 3.0]}]
    set tier_step [ord::microns_to_dbu 2.16]
    set channel_y [expr {([lindex $rows 0] + $slice_height + [lindex $rows 1]) / 2}]

    set trees 0
    set buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue

        # Collect the slice inputs on the net by column and row
        set sinks [dict create]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock] || ![$iterm isInputSignal]} continue
            set box [$inst getBBox]
            set column [lsearch -exact $columns [$box xMin]]
            set row [lsearch -exact $rows [$box yMin]]
            dict lappend sinks $column [list $row $iterm]
        }
        if {[llength [concat {*}[dict values $sinks]]] < 4} continue

        # Buffer each column that has pins above its south slice
        dict for {column members} $sinks {
            set upper [lsearch -all -inline -exact -index 0 -not $members 0]
            if {![llength $upper]} continue
            lassign [[lindex $members 0 1] getAvgXY] found x
            set stem "broadcast_${trees}_column$column"

            set channel_net [odb::dbNet_create $block ${stem}_channel_net]
            foreach member $upper {
                [lindex $member 1] disconnect
                [lindex $member 1] connect $channel_net
            }
            set channel_buffer [odb::dbInst_create $block $master ${stem}_channel]
            [$channel_buffer findITerm Y] connect $channel_net

            set band_net [odb::dbNet_create $block ${stem}_band_net]
            foreach member [lsearch -all -inline -exact -index 0 $members 0] {
                [lindex $member 1] disconnect
                [lindex $member 1] connect $band_net
            }
            [$channel_buffer findITerm A] connect $band_net
            set band_buffer [odb::dbInst_create $block $master ${stem}_band]
            [$band_buffer findITerm Y] connect $band_net
            [$band_buffer findITerm A] connect $net

            set tier [expr {$trees % 5}]
            $band_buffer setLocation $x [expr {$band_y - $tier * $tier_step}]
            $channel_buffer setLocation $x [expr {$channel_y - ($tier - 2) * $tier_step / 2}]
            foreach buffer [list $band_buffer $channel_buffer] {
                $buffer setPlacementStatus PLACED
                set_dont_touch [get_cells [$buffer getName]]
            }
            foreach branch [list $band_net $channel_net] {
                set_dont_touch [get_nets [$branch getName]]
            }
            incr buffers 2
        }
        incr trees
    }
    global_connect
    puts "broadcast: $trees nets to the slices, $buffers buffers in the band and channels"
}
