# Top level clock trees

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [file dirname [info script]]]/common/adders.tcl

proc step_time {name start} {
    puts [format "time: %-22s %6.1f s" $name [expr {([clock milliseconds] - $start) / 1000.0}]]
}

read_db $out_dir/place.odb
read_sdc $::env(TOP_SDC)
top_wire_rc
top_dont_use
set block [ord::get_db_block]

# Build the clk_core and clk_axi trees
# Each slice's clock pin is a sink with the insertion delay that its timing view gives, so the
# slice's registers are clocked with the top's. The tree's wires are estimated on M5, and the
# long branches to the north row run on M7 over the slices.
set start [clock milliseconds]
set_routing_layers -signal M2-M7 -clock M4-M7
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_slew 60 -max_skew 25
set_propagated_clock [all_clocks]
estimate_parasitics -placement
step_time "clock trees" $start

# Balance the slices and clk_axi against clk_core's registers
set estimate -placement
balance_slices
balance_domains

# Take the port budgets from the trees
# The constraints are read on the estimated wires, so that the budgets count from the mean
# arrival with wires, and the wires are estimated again for the loads that they set.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TOP_SDC)
top_crossing_margin
estimate_parasitics -placement
puts [format "tree: setup %.1f ps, hold %.1f ps before repair" [worst_slack -max] [worst_slack -min]]

# Repair setup, then hold at both corners
# Hold keeps 10 ps in hand for routing and for the slices' final views. The feedthroughs and
# broadcast trees are open to hold buffers alone, which stand at their ends.
set start [clock milliseconds]
tool_hook before_repair
repair_timing -setup -setup_margin $top_setup_margin -repair_tns 100
set held_nets [get_nets -of_objects [get_pins -of_objects [get_cells {*_feed* broadcast_*}]]]
unset_dont_touch $held_nets
repair_timing -hold -hold_margin 10
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells {*_feed* broadcast_*}]]]

# Rebuild the adders whose carry the repairs left unread, where the old cells stood
set adder_places [dict create]
foreach inst [$block getInsts] {
    if {[string match FAx1_* [[$inst getMaster] getName]]} {
        dict set adder_places [$inst getName] [$inst getLocation]
    }
}
replace_sum_only_adders
dict for {name place} $adder_places {
    foreach suffix {_half _sum} {
        set gate [$block findInst $name$suffix]
        if {$gate ne "NULL"} {
            $gate setLocation {*}$place
            $gate setPlacementStatus PLACED
        }
    }
}
detailed_placement
check_placement
step_time "repair timing" $start

# Save, with the new cells on the supplies
global_connect
write_db $out_dir/cts.odb
write_def $out_dir/cts.def

# Report the trees and timing
set stage cts
clock_report $stage $top_corners
source [file dirname [info script]]/stage_report.tcl
