# Slice layout settings

set design pme_slice
set flow_root [file normalize [file dirname [info script]]/../..]
source $flow_root/flow/common/kit.tcl

proc setting_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build_dir [setting_env SLICE_BUILD $flow_root/build/$design]
set netlist [setting_env SLICE_NETLIST $build_dir/synth.v]
set func_sdc [setting_env SLICE_SDC $flow_root/sdc/$design.func.sdc]
set thread_count [setting_env SLICE_THREADS 6]

# Options and steps of the layout tool's own, from its hook file
set tool_options [dict create]
proc tool_option {step} {
  global tool_options
  if {[dict exists $tool_options $step]} {
    return [dict get $tool_options $step]
  }
  return {}
}
proc tool_hook {step} {
  if {[info commands hook_$step] ne ""} {
    hook_$step
  }
}
if {[setting_env PNR_HOOKS ""] ne ""} {
  source [setting_env PNR_HOOKS ""]
}

# Floorplan
set target_utilization 0.53
set utilization_tolerance 0.01
set utilization_limit 0.60
set band_height 22.0
set macro_rows 2
set lanes 8
set macro_low_pattern {^g_lane\\?\[([0-7])\\?\]\.u_table\.u_low\.u_macro$}
set macro_high_pattern {^g_lane\\?\[([0-7])\\?\]\.u_table\.u_high\.u_macro$}
# Even lanes face east, odd lanes west, in pairs around a channel.
# The south row is mirrored in y so that its read bits lie at the top
# edge, next to the north row's read bits, and its address pins face the band.
set macro_orient(low,even) R180
set macro_orient(low,odd) MX
set macro_orient(high,even) MY
set macro_orient(high,odd) R0
# East column for R, as a share of one channel
set east_column_share 0.5
# Rows are kept this far from a macro's pin edge
set macro_pin_halo 1.08
set core_margin_bottom 1.08

# Pins
set pin_layer M5
set pin_length 0.48
set pin_corner_keepout 2.0

# Routing layers
set min_route_layer M2
set max_route_layer M6
set max_supply_layer M6

# Power grid
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m5_offset 1.0
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 10.8
set strap_m6_offset 2.0

# Scan
set scan_chains 8
set scan_chain_limit 600
set scan_flop_map {
  {^DFFHQNx1_ASAP7_75t_(L|SL|R)$} SDFHx1_ASAP7_75t_
  {^DFFHQNx2_ASAP7_75t_(L|SL|R)$} SDFHx2_ASAP7_75t_
  {^DFFHQNx3_ASAP7_75t_(L|SL|R)$} SDFHx3_ASAP7_75t_
}

# Placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFH*_ASAP7_75t_SL ICG* DFF* DHL* DLL*}
set place_density [setting_env SLICE_PLACE_DENSITY 0.45]
set mask_buffer_master BUFx2_ASAP7_75t_L
set mask_drivers {INV INVx6_ASAP7_75t_L BUF BUFx6f_ASAP7_75t_L SDFH SDFHx4_ASAP7_75t_L}
# Lane regions for the first global placement, around the read pins
set lane_regions [setting_env SLICE_LANE_REGIONS 0]
set region_margin [setting_env SLICE_REGION_MARGIN 10.0]
set lane_depth 4
set lane_fanout_limit 64
set region_type [setting_env SLICE_REGION_TYPE EXCLUSIVE]
set state_register_pattern {^u_compute\.(state|saved)\\?\[}

# Registers named in the timing report
set recurrence_register_pattern {^u_compute\.state\\?\[}
set reject_register_pattern {^u_match\.reject\$}

# Clock tree and repair
set repair_corners {slow fast}
set min_clock_layer M4
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 25
set late_clock_pattern {u_match\.(reject|flag_any\\?\[\d+\\?\]|flag_multi\\?\[\d+\\?\])\$.*}
set late_clock_buffer BUFx2_ASAP7_75t_L
set late_clock_stages 4
set hold_margin [setting_env SLICE_HOLD_MARGIN 10]
set setup_margin [setting_env SLICE_SETUP_MARGIN 25]
# Gated branches of R and R_prev: their gates, their registers, the most buffers and the distance
# from the tree's mean that is left
set gated_branches {
  u_compute.u_state_gate.u_cell {^u_compute\.state\\?\[}
  u_compute.u_saved_gate.u_cell {^u_compute\.saved\\?\[}
}
set gated_branch_stages 6
set gated_branch_tolerance [setting_env SLICE_GATED_BRANCH_TOLERANCE 5]
# Macro clocks: the advance on the tree's mean aimed at, and what the buffer that drives each one
# takes
set macro_clock_advance [setting_env SLICE_MACRO_CLOCK_ADVANCE 45]
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_stage 30

# Global route. Over the macros M6 carries only long straight wires, so its
# tracks are given in full.
set route_adjustments {M2 0.25 M3 0.1 M4 0.25 M5 0.1 M6 0.0}

# Threshold swaps on the routed wires: SLVT cells go back to LVT where their paths keep the first
# margin, and LVT data cells take SLVT where they keep less than the second
set vt_recover_margin [setting_env SLICE_VT_RECOVER_MARGIN 50]
set vt_speedup_margin [setting_env SLICE_VT_SPEEDUP_MARGIN 25]

# Fill
# Each threshold's rows need fillers of their own implant
set fill_cells {}
foreach vt $kit_vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
