# Trial timing of the slice alone or flat across the top

set flow_root [file normalize [file dirname [info script]]/../..]
source $flow_root/flow/common/kit.tcl
source $flow_root/flow/checks/annotation.tcl
set_thread_count 4
set level $::env(TRIAL_LEVEL)
set variant $::env(TRIAL_VARIANT)
set mode $::env(TRIAL_MODE)
set corner $::env(TRIAL_CORNER)
set reports $::env(TRIAL_REPORTS)
set sdc_dir [expr {[info exists ::env(TRIAL_SDC_DIR)] ? $::env(TRIAL_SDC_DIR) : "$flow_root/sdc"}]
set tag "$level $variant $mode $corner"
set started [clock seconds]
file mkdir $reports

proc fail {message} {
  puts "trial: FAIL $message"
  exit 1
}

# Read the Liberty of the kit under trial, named as the flow names it
set kit_lib_dir $::env(TRIAL_KIT)/lib/NLDM
puts "trial: $tag, Liberty from $kit_lib_dir"
set files [concat [kit_liberty_files $corner] [list $kit_lib_dir/$kit_ram_master.lib]]
foreach file [concat $files [list $::env(TRIAL_SLICE_NETLIST) $::env(TRIAL_SLICE_SPEF)]] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
foreach file $files {
  read_liberty $file
}

# Link the slice alone, or the top over eight copies of it
read_verilog $::env(TRIAL_SLICE_NETLIST)
if {$level eq "slice"} {
  link_design pme_slice
  read_spef $::env(TRIAL_SLICE_SPEF)
  set prefix ""
  set sdc $sdc_dir/pme_slice.$mode.sdc
} else {
  foreach file [list $::env(TRIAL_TOP_NETLIST) $::env(TRIAL_TOP_SPEF)] {
    if {![file exists $file]} {
      fail "no file $file"
    }
  }
  read_verilog $::env(TRIAL_TOP_NETLIST)
  link_design pme_top
  set slices [get_cells -filter "ref_name == pme_slice" *]
  if {[llength $slices] != 8} {
    fail "the top holds [llength $slices] slices, not 8"
  }
  read_spef $::env(TRIAL_TOP_SPEF)
  foreach slice $slices {
    read_spef -path [get_name $slice] $::env(TRIAL_SLICE_SPEF)
  }
  set prefix "u_slice*/"
  set sdc $sdc_dir/pme_top.$mode.sdc
}

# Count drivers left without parasitics, open outputs aside
lassign [unannotated_drivers 1] unannotated open_outputs listed
puts "trial: $unannotated drivers with loads and no parasitics, $listed listed"
if {$unannotated > 0} {
  fail "$unannotated drivers without parasitics, so a SPEF does not match its netlist"
}

# Constraints, with the tree built
set ::clock_tree_built 1
read_sdc $sdc

# Time register to register across the hierarchy, as the flat check does
# The port budgets belong to the top's own sign-off, and the top's constraints carry no SRAM derate.
if {$level eq "flat"} {
  set_false_path -from [all_inputs]
  set_false_path -to [all_outputs]
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$kit_ram_master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$kit_ram_master]
}

# Worst slack and failing ends of a set of paths
proc path_summary {side args} {
  set worst ""
  set worst_path ""
  foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path $path
    }
  }
  set failing [dict create]
  foreach path [find_timing_paths -path_delay $side {*}$args -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $path slack] < 0} {
      dict set failing [get_full_name [get_property $path endpoint]] 1
    }
  }
  return [list $worst [dict size $failing] $worst_path]
}

# Classes of paths
set macros [get_cells -filter "ref_name == $kit_ram_master" ${prefix}*]
set classes [dict create]
set state [get_cells "${prefix}u_compute.state\\\[*"]
dict set classes state_macro [list -from $macros -to $state]
dict set classes state [list -to $state]
dict set classes reject [list -to [get_cells "${prefix}u_match.reject\$*"]]
dict set classes flags [list -to [get_cells "${prefix}u_match.flag_*"]]
if {$level eq "slice"} {
  dict set classes inputs [list -from [all_inputs -no_clocks]]
} else {
  set slice_inputs [get_pins -of_objects $slices -filter "direction == input && name != clk_core"]
  set slice_outputs [get_pins -of_objects $slices -filter "direction == output"]
  dict set classes broadcast [list -through $slice_inputs]
  dict set classes returns [list -through $slice_outputs]
  dict set classes axi_to [list -to [get_clocks clk_axi]]
  dict set classes axi_from [list -from [get_clocks clk_axi]]
}
dict for {name arguments} $classes {
  foreach {option objects} $arguments {
    if {[llength $objects] == 0} {
      fail "class $name: $option matches nothing"
    }
  }
}

# Report every check at this corner, the whole design and each class
foreach side {max min} check {setup hold} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    fail "$check slack unreadable: '$worst' '$total'"
  }
  lassign [path_summary $side] - failing -
  puts [format "result: %s %s all %.1f %d %.1f" $tag $check $worst $failing $total]
  report_checks -path_delay $side -group_path_count 20 -format end > $reports/${mode}_${corner}_${check}_endpoints.rpt
  report_checks -path_delay $side -fields {slew cap fanout} -digits 1 > $reports/${mode}_${corner}_${check}_path.rpt
  dict for {name arguments} $classes {
    lassign [path_summary $side {*}$arguments] class_worst class_failing path
    if {$class_worst eq ""} {
      # A class with no path under this mode's case analysis is told, never read as met
      puts "result: $tag $check $name none 0"
      continue
    }
    puts [format "result: %s %s %s %.1f %d" $tag $check $name $class_worst $class_failing]
    puts [format "path: %s %s %s %.1f %s -> %s" $tag $check $name $class_worst \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay $side {*}$arguments -fields {slew cap fanout} -digits 1 \
      > $reports/${mode}_${corner}_${check}_${name}.rpt
  }
}
puts "trial: $tag timed in [expr {[clock seconds] - $started}] s"
