# Slice kit-update ECO

source [file dirname [file dirname [file normalize [info script]]]]/flow/slice/settings.tcl
source $flow_root/flow/common/checks.tcl
source $flow_root/flow/common/vt_recover.tcl
source $flow_root/flow/common/vt_margin.tcl
source $flow_root/flow/common/via_resistance.tcl
source $flow_root/flow/common/net_pins.tcl
source $flow_root/eco/common.tcl
set_thread_count $thread_count
set start_db $::env(ECO_START)
set reports $build_dir/reports
set final_dir $build_dir/final
file mkdir $reports $final_dir
set stage_start [clock seconds]

# Setup slack that the ECO's repairs aim to keep
# Sign-off read the ECO'd slice of pnr-slice-09 5 ps worse than the router did on the encoder's
# clear path (+4.3 against +9.3 ps with 10 ps here, runs/eco-slice-02), under the ECO's own
# goal of 5 ps, so the repairs aim at 15 ps.
set setup_margin 15

# Load the frozen slice on the updated kit
# The kit folder that kit.tcl names is the derived kit, so its Liberty lacks the banned cells and
# its wire values and extraction rules carry the raised capacitance.
kit_read_corners $repair_corners
read_db $start_db
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
kit_set_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set start_cells [eco_cell_masters]

# Replace every banned cell by its nearest allowed twin
set swaps [eco_replace_banned $kit_dir/banned_cells.txt]
eco_route_moved $swaps $reports/eco_swap_drc.rpt

# Time the frozen layout on the updated kit
kit_via_resistance $kit_dir/setRC.tcl
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/eco_before.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/eco_before.spef
}

# Read the constraints again on the extracted wires, so that the port budgets count from the
# mean clock arrival that sign-off finds, then the wires again for the loads that they set
read_sdc $func_sdc
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/eco_before.spef
}
eco_report before

# Repair setup, hold, slew and load on the extracted wires, routing the touched nets each round
# The fillers come out first, so that new and larger cells find room beside their nets. The kept
# nets of the masks and the scan enable are opened as in the slice's own repair stage.
remove_fillers
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
    $net setDoNotTouch 0
  }
}
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
if {[info commands hook_routed_repair] eq ""} {
  error "eco: the routed repair step is missing from the hook file, so the ECO cannot repair"
}
tool_hook routed_repair
foreach net $kept_nets {
  $net setDoNotTouch 1
}

# Speed the LVT data cells of paths under the margin
# Same footprint and pins, so the routes stand. Registers stay LVT, since the update bans the
# SLVT ones.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/eco_repaired.spef
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/eco_repaired.spef
}
read_sdc $func_sdc
foreach corner $repair_corners {
  read_spef -corner $corner $build_dir/eco_repaired.spef
}
eco_report repaired
vt_speedup_margin $setup_margin 5.0

# Fill, and check that no banned cell is left
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies eco
eco_check_banned $kit_dir/banned_cells.txt

# Write the layout
write_db $build_dir/final.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_verilog -include_pwr_gnd $final_dir/$design.pg.v

# Time on the extracted wires and report the changes
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
foreach corner $repair_corners {
  read_spef -corner $corner $final_dir/$design.spef
}
eco_report after
eco_changes $start_cells
set timing_file $reports/eco_timing.txt
source $flow_root/flow/slice/timing_report.tcl
puts "eco: [expr {[clock seconds] - $stage_start}] s, written $final_dir/$design.def"
