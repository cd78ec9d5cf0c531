# Top level scan

# Map each plain flop to its scan twin, {twin output}
# In the kit's Liberty the scan flops' QN follows D, as do DFFHQN's QN and DFFHQx4's Q, so the
# swap keeps the function. Flops with asynchronous set or reset have no twin and stay out.
set scan_twins {
    DFFHQNx1 {SDFHx1 QN} DFFHQNx2 {SDFHx2 QN} DFFHQNx3 {SDFHx3 QN} DFFHQx4 {SDFHx4 Q}
    DFFLQNx1 {SDFLx1 QN} DFFLQNx2 {SDFLx2 QN} DFFLQNx3 {SDFLx3 QN} DFFLQx4 {SDFLx4 Q}
}

proc scan_block {} { ord::get_db_block }

# Return the net of a port, made if missing
proc scan_port_net {name} {
    set block [scan_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Swap every plain flop of the top for its scan twin, shift enable on scan_en
proc scan_swap_flops {} {
    global scan_twins
    set block [scan_block]
    set db [ord::get_db]
    set enable [scan_port_net scan_en]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^([A-Z]+x\d+)_ASAP7_75t_(\w+)$} [$master getName] -> kind vt]} continue
        if {![dict exists $scan_twins $kind]} {
            if {[$master isSequential] && ![string match ICG* $kind]} { lappend kept "[$inst getName] ([$master getName])" }
            continue
        }
        lassign [dict get $scan_twins $kind] twin output
        set twin [$db findMaster ${twin}_ASAP7_75t_$vt]

        # Rebuild the instance under its own name
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        dict set nets QN [[$inst findITerm $output] getNet]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped, [llength $kept] kept without scan"
    foreach name $kept { puts "scan: no scan twin for $name" }
}

# Return the clock port that drives a clock pin, through buffers, inverters and clock gates
proc scan_clock_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} { set next $candidate; break }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

# Order a slab of flops out east along its south half and back west along its north half,
# so that both ends of the chain lie at the slab's west side, nearest the ports
proc scan_order {flops} {
    set keyed [lsort -integer -index 2 [lmap inst $flops { list $inst {*}[$inst getLocation] }]]
    set half [expr {[llength $keyed] / 2}]
    set out [lsort -integer -index 1 [lrange $keyed 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $keyed $half end]]
    lmap item [concat $out $back] { lindex $item 0 }
}

# Drive a scan output port through a buffer, dropping the constant that held it
# The buffer keeps the port's load off the functional net of the chain's last flop.
proc scan_drive_port {port net {buffered 1}} {
    set block [scan_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads 0
        foreach iterm [$old getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] { $iterm disconnect }
            odb::dbNet_destroy $old
        }
    }
    if {!$buffered} {
        $bterm connect $net
        return
    }
    set port_net [odb::dbNet_create $block [string map {[ _ ] {}} $port]_port]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
        [string map {[ _ ] {}} $port]_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            $buffer setLocation {*}[[$iterm getInst] getLocation]
            $buffer setPlacementStatus PLACED
        }
    }
}

# Remove ties, buffers and inverters that drive nothing, and then their idle drivers
proc scan_drop_idle_ties {} {
    set block [scan_block]
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} continue
            set used 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                if {[llength [$net getBTerms]] > 0} { set used 1 }
                foreach other [$net getITerms] {
                    if {[$other isInputSignal]} { set used 1 }
                }
            }
            if {!$used} {
                puts "scan: removed [$inst getName] ([[$inst getMaster] getName]), which drove nothing"
                odb::dbInst_destroy $inst
                incr removed
            }
        }
    }
}

# Stitch the top's chains by location and bring the slices' chains to the ports
# Chains 64 to 70 take the clk_core flops in seven slabs from west to east, chain 71 the
# clk_axi flops. Each chain starts and ends at its ports on the west edge.
proc scan_stitch {slice_names {core_chains 7} {chain_limit 600}} {
    set block [scan_block]
    set flops [dict create clk_core {} clk_axi {}]
    foreach inst [$block getInsts] {
        set enable [$inst findITerm SE]
        if {$enable eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
        set clock [scan_clock_of [$inst findITerm CLK]]
        if {![dict exists $flops $clock]} { error "scan: [$inst getName] is clocked by '$clock'" }
        dict lappend flops $clock $inst
    }
    set core [dict get $flops clk_core]
    set axi [dict get $flops clk_axi]
    puts "scan: [llength $core] clk_core flops, [llength $axi] clk_axi flops"

    # Cut the core flops into slabs of equal count, west to east
    set by_x [lsort -integer -index 1 [lmap inst $core { list $inst [lindex [$inst getLocation] 0] }]]
    set size [expr {int(ceil([llength $by_x] / double($core_chains)))}]
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        dict set chains [expr {64 + $chain}] [lmap item [lrange $by_x [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]] { lindex $item 0 }]
    }
    dict set chains 71 $axi

    # Link each chain from scan_in through the flops to scan_out
    set report {}
    dict for {chain members} $chains {
        if {[llength $members] > $chain_limit} { error "scan: chain $chain has [llength $members] flops" }
        set previous [scan_port_net scan_in\[$chain\]]
        foreach inst [scan_order $members] {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan_q]
                [$inst findITerm QN] connect $previous
            }
        }
        scan_drive_port scan_out\[$chain\] $previous
        lappend report [list $chain [llength $members]]
    }

    # Bring each slice's chains to the top's ports
    foreach name $slice_names {
        regexp {(\d+)$} $name -> slice
        set inst [$block findInst $name]
        for {set chain 0} {$chain < 8} {incr chain} {
            set index [expr {8 * $slice + $chain}]
            set pin_in [$inst findITerm scan_in\[$chain\]]
            if {[$pin_in getNet] ne "NULL"} { $pin_in disconnect }
            $pin_in connect [scan_port_net scan_in\[$index\]]
            set pin_out [$inst findITerm scan_out\[$chain\]]
            set net [$pin_out getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block ${name}_scan_out_$chain]
                $pin_out connect $net
            }
            scan_drive_port scan_out\[$index\] $net 0
        }
    }
    scan_drop_idle_ties
    foreach item $report { puts "scan: chain [lindex $item 0] holds [lindex $item 1] flops" }
    return $report
}

# Return the buffers and inverters between the scan ports and the cells that they feed or read
proc scan_port_buffers {} {
    set block [scan_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {![string match scan_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set front [list [$bterm getNet]]
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        while {[llength $front]} {
            set net [lindex $front 0]
            set front [lrange $front 1 end]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} continue
                if {$forward != [$iterm isInputSignal] || [dict exists $found [$inst getName]]} continue
                dict set found [$inst getName] 1
                lappend front [[$inst findITerm [expr {$forward ? "Y" : "A"}]] getNet]
            }
        }
    }
    return [dict keys $found]
}

# Give every slice chain repeaters of its own between its ports and the slice's pins
# The repair buffered these 500 to 800 um nets every 55 um with small cells, at about
# 0.65 ps/um, and the east slices' chains missed the 40% port budget by up to 85 ps. Large
# repeaters a fixed step apart along the path take about 0.45 ps/um. Each net leaves its port
# along the port's own row height and turns up to the slice pin at its end, so repeaters stand
# on that line. Returns all the chains' nets and, apart, those between two repeaters.
proc scan_feedthroughs {buffer_name step} {
    set block [scan_block]
    set master [[ord::get_db] findMaster $buffer_name]
    set step [ord::microns_to_dbu $step]
    set lead [ord::microns_to_dbu 6.0]
    set nets {}
    set between {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> way index] || $index >= 64} continue
        set net [$bterm getNet]
        set pin ""
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set pin $iterm }
        }
        if {$pin eq ""} { error "scan: [$bterm getName] reaches no slice pin" }
        set port_box [$bterm getBBox]
        set port_x [$port_box xMax]
        set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
        lassign [$pin getAvgXY] found pin_x pin_y

        # Stations evenly from the port along its row, and one just below the pin
        set run [expr {$pin_x - $port_x}]
        set parts [expr {max(1, int(ceil(double($run) / $step)))}]
        set stations {}
        for {set part 0} {$part < $parts} {incr part} {
            lappend stations [list [expr {$port_x + $lead + $part * $run / $parts}] $port_y]
        }
        lappend stations [list $pin_x [expr {$pin_y - $lead}]]
        if {$way eq "out"} { set stations [lreverse $stations] }

        # Cut the net at each station, from the driving end
        # The port keeps its own net, which carries the port's name: a net of that name away
        # from the port reads as a second driver of the port once the layout is written out as
        # a netlist. An output chain therefore starts on a new net at the slice pin and ends on
        # the port's net.
        set stem [string map {[ _ ] {}} [$bterm getName]]
        set driven $net
        if {$way eq "out"} {
            set driven [odb::dbNet_create $block ${stem}_pin_net]
            $pin disconnect
            $pin connect $driven
        }
        set number 0
        foreach station $stations {
            if {$way eq "in"} {
                set next [odb::dbNet_create $block ${stem}_feed${number}_net]
                $pin disconnect
                $pin connect $next
            } elseif {$number == [llength $stations] - 1} {
                set next $net
            } else {
                set next [odb::dbNet_create $block ${stem}_feed${number}_net]
            }
            set inst [odb::dbInst_create $block $master ${stem}_feed$number]
            [$inst findITerm A] connect $driven
            [$inst findITerm Y] connect $next
            $inst setLocation {*}$station
            $inst setPlacementStatus PLACED
            lappend nets [$driven getName]
            if {$number > 0} { lappend between [$driven getName] }
            set driven $next
            incr number
            incr count
        }
        lappend nets [$driven getName]
    }
    global_connect
    puts "scan: [llength $nets] feedthrough nets, $count repeaters"
    return [list $nets $between]
}

# Return the feedthrough nets that run between two of their repeaters
proc scan_feed_long_nets {} {
    set nets {}
    foreach net [[scan_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set ends 0
        foreach iterm [$net getITerms] {
            if {[string match *_feed* [[$iterm getInst] getName]]} { incr ends }
        }
        if {$ends >= 2} { lappend nets [$net getName] }
    }
    return $nets
}
