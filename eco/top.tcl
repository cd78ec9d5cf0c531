# Top kit-update ECO

source [file dirname [file dirname [file normalize [info script]]]]/flow/top/setup.tcl
source [file dirname [file dirname [file normalize [info script]]]]/flow/top/clock_report.tcl
source [file dirname [file dirname [file normalize [info script]]]]/flow/common/via_resistance.tcl
source [file dirname [file dirname [file normalize [info script]]]]/flow/common/vt_recover.tcl
source [file dirname [file dirname [file normalize [info script]]]]/flow/common/vt_margin.tcl
source [file dirname [file dirname [file normalize [info script]]]]/flow/common/net_pins.tcl
source [file dirname [file normalize [info script]]]/common.tcl
source [file dirname [file dirname [file normalize [info script]]]]/flow/common/signoff_slew.tcl
set top_dir [file dirname [file dirname [file normalize [info script]]]]/flow/top
set final_dir $out_dir/final
file mkdir $final_dir
set stage_start [clock seconds]

# Setup slack that the ECO's repairs aim to keep
# Sign-off read the top up to 14 ps worse than the router's final timing on clk_core to clk_axi
# crossings, which the layout's extra uncertainty covers, so 10 ps is kept beyond that.
set top_setup_margin 10

# Load the frozen top on the updated kit, with the ECO'd slice's views
# PLATFORM_DIR names the derived kit, whose Liberty lacks the banned cells and whose wire values
# and extraction rules carry the raised capacitance.
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
top_wire_rc
top_dont_use
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set start_cells [eco_cell_masters]

# Replace every banned cell by its nearest allowed twin
set swaps [eco_replace_banned $platform/banned_cells.txt]
eco_route_moved $swaps $out_dir/reports/eco_swap_drc.rpt {-bottom_routing_layer M2 -top_routing_layer M7}

# Time the frozen layout on the updated kit
kit_via_resistance $platform/setRC.tcl
eco_router_parasitics eco_before $top_corners

# Read the constraints again on the extracted wires, so that the port budgets count from the
# mean clock arrival that sign-off finds, then the wires again for the loads that they set
read_sdc $::env(TOP_SDC)
foreach corner $top_corners {
    read_spef -corner $corner $out_dir/eco_before.spef
}
eco_report before

# Time the crossings with the layout's extra uncertainty from here on
top_crossing_margin

# Repair on the extracted wires, routing the touched nets each round
# Every filler and decoupling cell comes out, so that new and larger cells find room and the
# repair's legalizer fills with the kit's spacers of every width; with the northeast cell's
# decoupling cells left in, it knew only widths of four sites and more, and failed on a gap of
# one. A placement blockage holds logic out of the northeast cell meanwhile, as at the
# floorplan, and the cell is filled again afterwards. The feedthroughs and broadcast trees are
# opened as in the routing stage.
remove_fillers
set slice_columns {}
set slice_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slice_columns [[$inst getBBox] xMin]
        lappend slice_rows [[$inst getBBox] yMin]
    }
}
set halo [ord::microns_to_dbu 1.08]
set core [$block getCoreArea]
odb::dbBlockage_create $block [expr {[lindex [lsort -integer -unique $slice_columns] 2] - $halo}] \
    [expr {[lindex [lsort -integer -unique $slice_rows] 2] - $halo}] [$core xMax] [$core yMax]
set held_nets [get_nets -of_objects [get_pins -of_objects [get_cells {*_feed* broadcast_*}]]]
unset_dont_touch $held_nets
if {[info commands hook_top_routed_repair] eq ""} {
    error "eco: the routed repair step is missing from the hook file, so the ECO cannot repair"
}
tool_hook routed_repair $platform/rcx_patterns.rules

# Read the layout as sign-off does, and repair hold again on the crossings that it reads worse
# Sign-off's extractor makes one resistor of each straight wire and puts its coupling at one end,
# where the router's spreads it along the wire, so sign-off reads the far ends of the top's
# longest nets and clock branches slower (runs/eco-top-01). Hold from clk_axi into clk_core read
# 19.7 ps worse there than in the router. The routed repair keeps 14 ps of hold on the router's
# reading and sign-off is to keep 5, so the crossing's extra hold uncertainty for a second repair
# is the measured gap less 9 ps, and never under the 5 ps of the first.
set ::env(EXTRACT_BLOCK_LEFS) $::env(SLICE_LEF)
signoff_parasitics eco_round1_signoff $top_corners
top_crossing_margin 0 0
eco_report "round 1, sign-off's extraction"
lassign [eco_worst_hold fast] hold_end signoff_hold
eco_router_parasitics eco_round1 $top_corners
eco_report "round 1, router's extraction"
set hold_path [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack -to $hold_end] 0]
set hold_gap [expr {[get_property $hold_path slack] - $signoff_hold}]
set hold_extra [expr {max(5.0, $hold_gap - 9.0)}]
puts [format "eco: hold at %s reads %.1f ps worse at sign-off, %.1f ps more hold uncertainty from clk_axi to clk_core" \
  [get_full_name $hold_end] $hold_gap $hold_extra]
top_crossing_margin 15.0 $hold_extra
tool_hook routed_repair $platform/rcx_patterns.rules
top_crossing_margin
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells {*_feed* broadcast_*}]]]
source $top_dir/decap.tcl

# Time the repaired layout on the router's extraction
eco_router_parasitics eco_repaired $top_corners
eco_report repaired

# Widen and space the long runs that sign-off reads near the slew limit
# Each of the 18 misses of eco-top-02 lay at the far end of a run of about 195 um over a slice,
# between two BUFx16f repeaters, where no repeater fits and no stronger driver exists. Twice the
# M7 width halves such a run's resistance, and three times the spacing cuts the coupling that
# sign-off's extraction puts at its far end.
signoff_parasitics eco_round2_signoff $top_corners
top_crossing_margin 0 0
eco_report "repaired, sign-off's extraction"
set widened [widen_nets [slew_nets 290.0] $out_dir/reports/eco_widen_drc.rpt \
  {-bottom_routing_layer M2 -top_routing_layer M7}]
if {$widened > 0} {
  signoff_parasitics eco_widened_signoff $top_corners
  eco_report "widened, sign-off's extraction"
}

# Speed the LVT data cells of paths under the ECO's setup goal on sign-off's reading
# Same footprint and pins, so the routes stand. A margin of 7 ps left sign-off at +4.6 ps on a
# broadcast path into u_slice6, against the goal of 5 ps (runs/eco-top-02).
vt_speedup_margin 10.0 5.0
eco_report "swapped, sign-off's extraction"

# Take out hold buffers that the paths under the goal no longer need
# On pnr-top-13 the worst crossing, reset_core_q to u_axi_slave.axi_rdata[19], kept +3.6 ps at
# sign-off's extraction after every repair, on SLVT repeaters of the strongest drive, while its
# last cell was a hold buffer (19 ps at SS) in front of an endpoint whose worst hold path keeps
# 68 ps at FF. A hold buffer on a path under the goal whose output keeps 30 ps of hold or more
# comes out, which leaves a buffer's delay of 10 to 15 ps at FF well in hand.
set removable {}
foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 50 -slack_max 5.0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![string match hold* $cell] || $cell in $removable} continue
    set hold [get_property $pin slack_min]
    if {$hold ne "" && $hold >= 30.0} {
      lappend removable $cell
    }
  }
}
if {[llength $removable] > 0} {
  set before [net_pins $block]
  global_route -start_incremental
  remove_buffers {*}$removable
  set after [net_pins $block]
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/reports/eco_unbuffer_drc.rpt -verbose 1 -bottom_routing_layer M2 -top_routing_layer M7
  puts "eco: [llength $removable] hold buffers on paths under 5 ps taken out ([join $removable {, }]), $touched nets routed again"
  signoff_parasitics eco_unbuffered_signoff $top_corners
  eco_report "unbuffered, sign-off's extraction"
} else {
  puts "eco: no hold buffer on a path under 5 ps keeps 30 ps of hold"
}

# Fill, and check that no banned cell is left
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
eco_check_banned $platform/banned_cells.txt

# Write the layout
write_db $final_dir/pme_top.odb
write_def $final_dir/pme_top.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $final_dir/pme_top.v

# Time on the extracted wires, with the constraints' own uncertainty, and report the changes
top_crossing_margin 0 0
kit_via_resistance $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/pme_top.spef
foreach corner $top_corners {
    read_spef -corner $corner $final_dir/pme_top.spef
}
eco_report after
eco_changes $start_cells
signoff_parasitics eco_after_signoff $top_corners
eco_report "after, sign-off's extraction"
report_check_types -max_slew -max_capacitance -violators > $out_dir/reports/eco_signoff_electrical.rpt
foreach corner $top_corners {
    read_spef -corner $corner $final_dir/pme_top.spef
}
set stage eco
clock_report $stage $top_corners
source $top_dir/stage_report.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/eco_electrical.rpt
puts "eco: [expr {[clock seconds] - $stage_start}] s, written $final_dir/pme_top.def"
