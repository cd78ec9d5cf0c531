# Top level fill, final layout and timing

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [file dirname [info script]]]/common/via_resistance.tcl
source [file dirname [file dirname [info script]]]/common/vt_recover.tcl
source [file dirname [file dirname [info script]]]/common/vt_margin.tcl
source [file dirname [file dirname [info script]]]/common/net_pins.tcl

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
