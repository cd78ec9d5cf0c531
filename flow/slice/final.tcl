# Slice final layout

source [file dirname [info script]]/settings.tcl
source $flow_root/flow/common/checks.tcl
source $flow_root/flow/common/vt_recover.tcl
source $flow_root/flow/common/vt_margin.tcl
source $flow_root/flow/common/via_resistance.tcl
set_thread_count $thread_count
set reports $build_dir/reports
set final_dir $build_dir/final
file mkdir $reports $final_dir
set stage_start [clock seconds]

# Load the repaired slice
kit_read_corners $repair_corners
read_db $build_dir/repair.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
kit_set_wire_rc

# Speed the cells of the paths that still miss setup
# The routed repair stage swapped SLVT cells back to LVT where their paths had room. Here every
# LVT cell whose output misses setup on the extracted wires takes its SLVT twin, which has the
# same footprint and pins, so the routes stand. A margin of 15 ps swapped 542 cells and left the
# worst path 5 ps later than no margin did, and keeping the clock buffers out of the swap left
# it 8 ps later (runs/pnr-slice-05).
kit_via_resistance $kit_dir/setRC.tcl
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final_dir/routed.spef
foreach corner $repair_corners {
  read_spef -corner $corner $final_dir/routed.spef
}

# Read the constraints again on the extracted wires, so that the port budgets count from the
# mean that sign-off finds, then the wires again for the loads that the constraints set
read_sdc $func_sdc
foreach corner $repair_corners {
  read_spef -corner $corner $final_dir/routed.spef
}
puts [format "final: setup %.1f ps before the swap" [sta::worst_slack -max]]
vt_speedup 0.0 3
puts [format "final: setup %.1f ps after the swap" [sta::worst_slack -max]]
vt_speedup_inputs 15.0
puts [format "final: setup %.1f ps, hold %.1f ps after the input swap" [sta::worst_slack -max] [sta::worst_slack -min]]
vt_speedup_margin $vt_speedup_margin 5.0
puts [format "final: setup %.1f ps, hold %.1f ps after the data swap" [sta::worst_slack -max] [sta::worst_slack -min]]
lassign [vt_slvt_share] slvt cells
puts "final: SLVT $slvt of $cells cells, [format %.1f [expr {100.0 * $slvt / $cells}]]%"
# Fill every row beside the taps
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies final
check_end final

# Write the layout before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_verilog -include_pwr_gnd $final_dir/$design.pg.v
puts "final: written $final_dir/$design.def"

# Time on extracted wires, read once for each corner. The kit has one set of
# extraction rules, so one SPEF serves both.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
foreach corner $repair_corners {
  read_spef -corner $corner $final_dir/$design.spef
}
read_sdc $func_sdc
foreach corner $repair_corners {
  read_spef -corner $corner $final_dir/$design.spef
}
set timing_file $reports/final_timing.txt
source $flow_root/flow/slice/timing_report.tcl
puts "final: [expr {[clock seconds] - $stage_start}] s"
