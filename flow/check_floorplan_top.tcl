# Top level floorplan and scan check

source [file dirname [info script]]/top/scan.tcl
set_thread_count 4
set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
set failures 0

proc figure {name value {unit ""}} {
    puts [format "check: %-30s %s %s" $name $value $unit]
}

proc miss {message} {
    global failures
    incr failures
    puts "check: FAIL $message"
}

proc um {value} { ord::dbu_to_microns $value }

proc overlaps {box xmin ymin xmax ymax} {
    expr {[$box xMax] > $xmin && [$box xMin] < $xmax && [$box yMax] > $ymin && [$box yMin] < $ymax}
}

# Read the layout
puts "check: $def_file ($stage)"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)
read_def $def_file
set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]

# Check the die's shape
figure die_um [format "%.3f x %.3f" $width $height]
figure aspect [format %.4f [expr {$width / $height}]]
if {abs($width / $height - 1.25) > 0.0005} {
    miss "the die is not 1.25:1"
}

# Check the slices: eight, fixed, R0, three columns and three rows
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pme_slice"} { lappend slices $inst }
}
figure slices [llength $slices]
if {[llength $slices] != 8} { miss "[llength $slices] slices, not 8" }
set columns {}
set rows {}
foreach inst $slices {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} { miss "[$inst getName] stands in [$inst getOrient], not R0" }
    if {![$inst isFixed]} { miss "[$inst getName] is not fixed" }
    lappend columns [$box xMin]
    lappend rows [$box yMin]
}
set columns [lsort -integer -unique $columns]
set rows [lsort -integer -unique $rows]
if {[llength $columns] != 3 || [llength $rows] != 3} {
    miss "slices stand in [llength $columns] columns and [llength $rows] rows"
} else {
    set slice_box [[lindex $slices 0] getBBox]
    set slice_width [$slice_box getDX]
    set slice_height [$slice_box getDY]
    set widest 0
    for {set index 1} {$index < 3} {incr index} {
        set gap_x [um [expr {[lindex $columns $index] - [lindex $columns $index-1] - $slice_width}]]
        set gap_y [um [expr {[lindex $rows $index] - [lindex $rows $index-1] - $slice_height}]]
        set widest [expr {max($widest, $gap_x, $gap_y)}]
        if {$gap_x < 0 || $gap_y < 0} { miss "slices overlap" }
    }
    figure widest_channel_um [format %.3f $widest]
    if {$widest > 12.0} { miss "a channel is wider than 12 um" }
    figure band_um [format %.3f [um [expr {[lindex $rows 0] - [$die yMin]}]]]
    foreach inst $slices {
        set box [$inst getBBox]
        if {[$box xMin] == [lindex $columns 2] && [$box yMin] == [lindex $rows 2]} {
            miss "[$inst getName] stands in the northeast cell"
        }
    }
}

# Check the keep-out: a placement blockage, routing blockages on M1 to M7, no cell, no wire
set keep_xmin [expr {[$die xMax] - [ord::microns_to_dbu 80.0]}]
set keep_ymin [expr {[$die yMax] - [ord::microns_to_dbu 80.0]}]
set keep [list $keep_xmin $keep_ymin [$die xMax] [$die yMax]]
set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $keep_xmin && [$box yMin] <= $keep_ymin && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        set placement_blocked 1
    }
}
if {!$placement_blocked} { miss "no placement blockage covers the keep-out" }
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keep_xmin && [$box yMin] <= $keep_ymin && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        lappend blocked_layers [[$box getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $blocked_layers} { miss "no routing blockage on $layer over the keep-out" }
}
figure keepout_blocked_layers [lsort $blocked_layers]
set intruders 0
set northeast_logic 0
set decaps 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlaps $box {*}$keep]} {
        incr intruders
        if {$intruders <= 5} { puts "check: [$inst getName] lies in the keep-out" }
    }
    if {[llength $columns] == 3 && [$box xMin] >= [lindex $columns 2] && [$box yMin] >= [lindex $rows 2]} {
        set name [[$inst getMaster] getName]
        if {[regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
            incr decaps
        } else {
            incr northeast_logic
            if {$northeast_logic <= 5} { puts "check: [$inst getName] ($name) stands in the northeast cell" }
        }
    }
}
figure keepout_cells $intruders
figure northeast_decap_cells $decaps
figure northeast_other_cells $northeast_logic
if {$intruders} { miss "$intruders cells in the keep-out" }
if {$northeast_logic} { miss "$northeast_logic cells other than decoupling in the northeast cell" }
set keep_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {M1 M2 M3 M4 M5 M6 M7} && [overlaps $box {*}$keep]} { incr keep_shapes }
        }
    }
}
figure keepout_supply_shapes_m1_m7 $keep_shapes
if {$keep_shapes} { miss "$keep_shapes supply shapes on M1 to M7 in the keep-out" }

# Check the pins: edges by interface, signals on M1 to M7
set placed_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    if {[regexp {^(in|out|clk|rst)_} $name]} {
        set edge south
    } elseif {[regexp {^(axi|scan)_} $name]} {
        set edge west
    } else {
        miss "port $name belongs to no interface"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            incr placed_pins
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { miss "pin $name on $layer" }
            if {$edge eq "south" && [$shape yMin] != [$die yMin]} { miss "pin $name is off the south edge" }
            if {$edge eq "west" && [$shape xMin] != [$die xMin]} { miss "pin $name is off the west edge" }
        }
    }
}
figure signal_pins $placed_pins

# Check scan: every top flop swapped, and after placement every chain
set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} { incr scan_flops }
    if {[regexp {^DFF} $name]} { incr plain_flops }
}
figure scan_flops $scan_flops
figure plain_flops $plain_flops
if {$plain_flops} { miss "$plain_flops flops without scan" }

# Follow a net through buffers and inverters to the first scan inputs, output ports or slice
# pins, of the kinds named
proc scan_follow {net kinds} {
    set front [list $net]
    set found {}
    for {set depth 0} {$depth < 24 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[$master isBlock]} {
                    lappend found [list block [$inst getName]/$pin]
                } elseif {$pin eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend next $out }
                }
            }
        }
        set found [lsearch -all -inline -regexp -index 0 $found ^([join $kinds |])\$]
        if {[llength $found]} { return $found }
        set front $next
    }
    return {}
}

# Tell whether a net reaches the named output port through buffers and inverters
proc scan_reaches_port {net port} {
    set front [list $net]
    for {set depth 0} {$depth < 24 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} { return 1 }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend next $out }
                }
            }
        }
        set front $next
    }
    return 0
}

if {$stage ne "floorplan"} {
    set chained 0
    for {set chain 64} {$chain < 72} {incr chain} {
        set net [[$block findBTerm scan_in\[$chain\]] getNet]
        set length 0
        set clocks {}
        set end ""
        while {$net ne "NULL"} {
            set found [scan_follow $net {flop port}]
            set flop [lsearch -inline -index 0 $found flop]
            if {$flop eq ""} {
                # Look further for the chain's own port where the last flop also drives a
                # functional port, which lies nearer than the scan port's buffer
                set end [lindex [lsearch -inline -index 0 $found port] 1]
                if {[scan_reaches_port $net scan_out\[$chain\]]} { set end scan_out\[$chain\] }
                break
            }
            set inst [lindex $flop 1]
            incr length
            lappend clocks [scan_clock_of [$inst findITerm CLK]]
            set net [[$inst findITerm QN] getNet]
            if {$length > 5000} break
        }
        set clocks [lsort -unique $clocks]
        set want [expr {$chain == 71 ? "clk_axi" : "clk_core"}]
        figure chain_${chain} "$length flops, [join $clocks ,], ends at $end"
        incr chained $length
        if {$length > 600} { miss "chain $chain holds $length flops" }
        if {$clocks ne $want} { miss "chain $chain is clocked by $clocks, not $want" }
        if {$end ne "scan_out\[$chain\]"} { miss "chain $chain ends at '$end'" }
    }
    figure chained_flops $chained
    if {$chained != $scan_flops} { miss "[expr {$scan_flops - $chained}] scan flops in no chain" }

    # Each slice chain runs between its own ports
    set linked 0
    foreach inst $slices {
        if {![regexp {(\d+)$} [$inst getName] -> slice]} continue
        for {set chain 0} {$chain < 8} {incr chain} {
            set index [expr {8 * $slice + $chain}]
            set found [scan_follow [[$block findBTerm scan_in\[$index\]] getNet] block]
            if {[list block [$inst getName]/scan_in\[$chain\]] ni $found} {
                miss "scan_in\[$index\] does not reach [$inst getName]/scan_in\[$chain\]"
                continue
            }
            set found [scan_follow [[$inst findITerm scan_out\[$chain\]] getNet] port]
            if {[list port scan_out\[$index\]] ni $found} {
                miss "[$inst getName]/scan_out\[$chain\] does not reach scan_out\[$index\]"
                continue
            }
            incr linked
        }
    }
    figure slice_chains_linked $linked
}

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all pass"
exit 0
