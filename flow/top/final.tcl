# Top level fill, final layout and timing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [file dirname [info script]]]/common/via_resistance.tcl
source [file dirname [file dirname [info script]]]/common/vt_recover.tcl
source [file dirname [file dirname [info script]]]/common/vt_margin.tcl
source [file dirname [file dirname [info script]]]/common/net_pins.tcl
source [file dirname [file dirname [info script]]]/common/signoff_slew.tcl

read_db $out_dir/route.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
top_crossing_margin
top_wire_rc
set block [ord::get_db_block]

# Drive and space the nets that cross a slice
# M7 is the only layer over a slice, so a net between the band and a slice of the second or third
# row, or between two rows, runs up to 192 um over a slice with no room for a repeater. Sign-off's
# extraction lumps such a run into one resistor of about 2.4 kohm with the run's coupling to its
# M7 neighbours at the far end, and read up to 420 ps of slew there against the kit's 320 ps,
# where the router's own extraction of the same wire reads 293 ps (runs/pnr-top-08). The driver's
# own resistance, about 2 kohm for a BUFx3, is the part that a stronger cell takes away, so every
# driver of such a net whose loads read over 180 ps here takes the strongest buffer or inverter,
# and the touched nets are routed again. Those nets also take three times the M7 spacing, which
# cuts the coupling; given to all 2,173 nets that cross a slice, such a rule left the band's
# detailed routing with 300 violations after 12 passes.
set_routing_layers -signal M2-M7 -clock M4-M7
kit_via_resistance $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/reports/crossing.spef
foreach corner $top_corners {
    read_spef -corner $corner $out_dir/reports/crossing.spef
}
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pme_slice"} {
        set box [$inst getBBox]
        lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set drivers [dict create]
set spaced_nets {}
set crossing 0
set fixed_drivers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
            set pin [get_pins -quiet [string map {[ \[ ] \]} [$inst getName]]/[[$iterm getMTerm] getName]]
            if {$pin ne ""} {
                set slew [get_property $pin slew_max]
                if {$slew ne "" && $slew > $worst} { set worst $slew }
            }
        }
    }
    if {[llength $xs] < 2} continue
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set south [tcl::mathfunc::min {*}$ys]
    set north [tcl::mathfunc::max {*}$ys]
    set over 0
    foreach slice $slice_boxes {
        lassign $slice slice_west slice_south slice_east slice_north
        if {$west >= $slice_west && $east <= $slice_east && $south <= $slice_south && $north >= $slice_north} {
            set over 1
            break
        }
    }
    if {!$over} continue
    incr crossing
    if {$worst <= 180.0} continue
    lappend spaced_nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
        incr fixed_drivers
        continue
    }
    dict set drivers [[$driver getInst] getName] [$driver getInst]
}
set before [net_pins $block]
global_route -start_incremental
set upsized 0
dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV)[A-Za-z0-9]*_(ASAP7_75t_S?L)$} $master -> kind vt]} {
        puts "final: $name ($master) drives a net across a slice and stays"
        continue
    }
    set strongest [dict get {BUF BUFx12f INV INVx13} $kind]_$vt
    if {$master ne $strongest} {
        $inst swapMaster [[ord::get_db] findMaster $strongest]
        incr upsized
    }
}
detailed_placement
check_placement
create_ndr -name over_slice -spacing {M7 *3}
foreach net $spaced_nets {
    assign_ndr -ndr over_slice -net [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set touched [llength $spaced_nets]
set after [net_pins $block]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [dict get $after [$net getName]]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
global_route -end_incremental
puts "final: $crossing nets cross a slice, [llength $spaced_nets] over 180 ps spaced, [dict size $drivers] drivers, $upsized upsized, $fixed_drivers driven by a slice; $touched nets to route again"
detailed_route -output_drc $out_dir/reports/final_drc.rpt -verbose 1

# Move the repair's repeaters out of a crowded crossing, and route their nets again
# On the first layout of pnr-top-13 the incremental route left 15 shorts and cut spacings where
# three repeater chains of the routed repair and the column's broadcast nets crossed u_slice0 on
# M7 side by side, between x = 330 and 380 um, and dropped to M6 at the slice's edges. That
# stretch of the band holds the column's broadcast buffers, and up to 72 nets cross the slice in
# one 10 um strip there against 16 to 23 a strip from x = 390 to 440 um. Routing the six nets
# again left 10, with or without their spacing, and a detailed route of every net left 2
# elsewhere after 18 minutes. So every repeater of the repair on a net in violation moves 60 um
# east, into the sparse strips, and the nets whose pins moved are routed again.
set channel [open $out_dir/reports/final_drc.rpt]
set faulty [dict create]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    dict set faulty $name 1
}
close $channel
if {[dict size $faulty] > 0} {
    set before [net_pins $block]
    set moved {}
    foreach name [dict keys $faulty] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "final: the router reports net $name, which the layout does not hold"
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || ![string match load_slew* [$inst getName]]} continue
            if {[$inst getName] in $moved} continue
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + [ord::microns_to_dbu 60]}] $y
            lappend moved [$inst getName]
        }
    }
    if {[llength $moved] == 0} {
        error "final: the router left [dict size $faulty] nets in violation and none has a repeater of the repair to move"
    }
    detailed_placement
    check_placement
    set after [net_pins $block]
    global_route -start_incremental
    set touched 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set name [$net getName]
        if {[dict exists $faulty $name] || ![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr touched
            }
        }
    }
    global_route -end_incremental
    puts "final: [dict size $faulty] nets left in violation, [llength $moved] repeaters moved 60 um east ([join $moved {, }]), $touched nets routed again"
    detailed_route -output_drc $out_dir/reports/final_drc.rpt -verbose 1
}

# Widen and space the long runs that sign-off reads near the slew limit
# Sign-off's extractor makes one resistor of each straight wire and puts its coupling at one end,
# so it reads the far end of a long run over a slice slower than the router does, by up to 140 ps
# where the route makes a detour (runs/pnr-top-14). Every net that sign-off's extraction reads
# over 290 ps, as in the ECO, takes twice the M7 width, which halves the run's resistance, and
# three times its spacing, and is routed again.
set ::env(EXTRACT_BLOCK_LEFS) $::env(SLICE_LEF)
signoff_parasitics final_crossing_signoff $top_corners
set slow_nets [slew_nets 290.0]
foreach line [slew_pins $slow_nets] {
    puts "final: over 290 ps at sign-off's extraction, $line"
}
if {[widen_nets $slow_nets $out_dir/reports/final_widen_drc.rpt] > 0} {
    if {[file size $out_dir/reports/final_widen_drc.rpt] > 0} {
        error "final: the widened nets' route left violations, see $out_dir/reports/final_widen_drc.rpt"
    }
}

# Speed the data cells of the paths that keep under the setup margin
# The routed repair's hold buffers on the input ports' paths left the first layout of
# pnr-top-09 at -5.0 ps on 12 ends. Every LVT data cell whose outputs keep under the margin takes
# its SLVT twin, with the same footprint and pins, so the routes stand; registers stay LVT, and a
# swap that leaves a pin of the cell under 5 ps of hold is taken back.
file mkdir $out_dir/final
kit_via_resistance $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final/routed.spef
foreach corner $top_corners {
    read_spef -corner $corner $out_dir/final/routed.spef
}

# Read the constraints again on the extracted wires, so that the port budgets count from the
# mean clock arrival that sign-off finds, then the wires again for the loads that they set
read_sdc $::env(TOP_SDC)
top_crossing_margin
foreach corner $top_corners {
    read_spef -corner $corner $out_dir/final/routed.spef
}
puts [format "final: setup %.1f ps, hold %.1f ps before the swap" [worst_slack -max] [worst_slack -min]]
vt_speedup_margin $top_setup_margin 5.0
puts [format "final: setup %.1f ps, hold %.1f ps after the swap" [worst_slack -max] [worst_slack -min]]

# Fill the northeast cell with decoupling cells
source [file dirname [info script]]/decap.tcl

# Fill every other gap in the rows
# Plain fillers only, of both thresholds: they have no metal but the rails, so they cannot
# touch a routed wire.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Write the final layout before extraction
file mkdir $out_dir/final
write_db $out_dir/final/pme_top.odb
write_def $out_dir/final/pme_top.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out_dir/final/pme_top.v

# Extract and time at both corners, with the constraints' own uncertainty
top_crossing_margin 0 0
kit_via_resistance $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final/pme_top.spef
foreach corner $top_corners {
    read_spef -corner $corner $out_dir/final/pme_top.spef
}
read_sdc $::env(TOP_SDC)
top_crossing_margin 0 0
foreach corner $top_corners {
    read_spef -corner $corner $out_dir/final/pme_top.spef
}
set stage final
clock_report $stage $top_corners
source [file dirname [info script]]/stage_report.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/final_electrical.rpt
report_clock_skew > $out_dir/reports/final_skew.rpt

# Stop on a pin over the kit's slew limit of 320 ps at sign-off's extraction
signoff_parasitics final_signoff $top_corners
report_check_types -max_slew -max_capacitance -violators > $out_dir/reports/final_signoff_electrical.rpt
set slow_nets [slew_nets 320.0]
if {[llength $slow_nets] > 0} {
    foreach line [slew_pins $slow_nets] {
        puts "final: over the limit at sign-off's extraction, $line"
    }
    error "final: [llength $slow_nets] nets read over 320 ps of slew at sign-off's extraction"
}
puts "final: no pin over 320 ps of slew at sign-off's extraction"
