# Flat timing of the top and its slices

source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/common/kit.tcl
source [file dirname [file normalize [info script]]]/annotation.tcl
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc $::env(FLAT_SDC)
set parasitics $::env(FLAT_PARASITICS)
set development [expr {[info exists ::env(FLAT_TIMING_DEV)] && $::env(FLAT_TIMING_DEV) eq "1"}]
set reports $::env(FLAT_REPORTS)
set started [clock seconds]
file mkdir $reports

proc fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

puts "flat: mode $mode, corner $corner, $parasitics parasitics"
puts "source: $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST), $parasitics parasitics"
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $sdc] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
if {$parasitics ni {extracted estimated}} {
  fail "parasitics must be extracted or estimated, not '$parasitics'"
}

# Read one corner's Liberty and link the top over the slice netlist
foreach lib [kit_liberty_files $corner] {
  read_liberty $lib
}
read_liberty $kit_lib_dir/$kit_ram_master.lib
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pme_top
set slices [get_cells -filter "ref_name == pme_slice" *]
if {[llength $slices] != 8} {
  fail "the top holds [llength $slices] slices, not 8"
}

# Read the top's parasitics, then the slice's for each copy under its own path
set missing {}
if {[file exists $::env(FLAT_TOP_SPEF)]} {
  read_spef $::env(FLAT_TOP_SPEF)
} else {
  lappend missing $::env(FLAT_TOP_SPEF)
}
foreach slice $slices {
  if {[file exists $::env(FLAT_SLICE_SPEF)]} {
    read_spef -path [get_name $slice] $::env(FLAT_SLICE_SPEF)
  } else {
    lappend missing "$::env(FLAT_SLICE_SPEF) for [get_name $slice]"
  }
}
foreach file $missing {
  puts "flat: no SPEF $file"
}
if {[llength $missing] && !$development} {
  fail "ran without SPEF for $mode $corner"
}

# Count only drivers whose net has a load; an output left open has no wire to extract
lassign [unannotated_drivers 0] unannotated open_outputs listed
puts "flat: $open_outputs outputs drive no load"
puts "flat: $unannotated drivers without parasitics"
puts "figure: flat_${mode}_${corner}_unannotated_drivers $unannotated 0 pme_top"
if {$parasitics eq "extracted" && ![llength $missing] && $unannotated > 0} {
  fail "$unannotated drivers without parasitics, so a SPEF does not match its netlist"
}

# Constraints of the top, with propagated clocks once the tree is built
set ::clock_tree_built [expr {$parasitics eq "extracted"}]
read_sdc $sdc

# Time register to register only
# The port budgets count from the mean clock arrival at the registers, which in the flat netlist
# takes in the slices' registers and moves by about 100 ps. The ports belong to the top's own
# sign-off, where that mean is the top's; this check covers the paths through the hierarchy.
# The shift mode keeps the paths from scan_en and scan_in into the slices' scan flops and clock
# gates, which the top's sign-off sees only through the slices' views. The flat mean sits near
# the slices' registers' mean, so these paths count from where the slices' own constraints put
# the port delays; the paths to the top's own registers keep the top's mean in its sign-off.
set scan_ports {}
foreach port [all_inputs -no_clocks] {
  if {$mode eq "shift" && [regexp {^scan_(en|in\[[0-9]+\])$} [get_full_name $port]]} {
    lappend scan_ports $port
  } else {
    set_false_path -from $port
  }
}
if {$mode eq "shift"} {
  if {[llength $scan_ports] != 73} {
    fail "shift mode found [llength $scan_ports] scan inputs, not 73"
  }
  set top_registers {}
  foreach register [all_registers -cells] {
    if {![string match u_slice*/* [get_full_name $register]]} {
      lappend top_registers $register
    }
  }
  set_false_path -from $scan_ports -to $top_registers
  puts "flat: scan ports timed into the slices, [llength $top_registers] top registers left to the top's sign-off"
}
set_false_path -to [all_outputs]

# Derate the SRAM by 10%, as in the slice's own constraints, since it has only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$kit_ram_master]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$kit_ram_master]

# Report slack on both sides
set failed 0
foreach side {max min} check {setup hold} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    fail "$check slack unreadable: '$worst' '$total'"
  }
  puts [format "flat: %s %s %s WNS %.1f ps TNS %.1f ps" $mode $corner $check $worst $total]
  puts [format "figure: flat_%s_%s_%s_wns_ps %.1f 0 pme_top" $mode $corner $check $worst]
  puts [format "figure: flat_%s_%s_%s_tns_ps %.1f 0 pme_top" $mode $corner $check $total]
  report_checks -path_delay $side -group_path_count 20 -format end > $reports/${mode}_${corner}_${check}_endpoints.rpt
  report_checks -path_delay $side -fields {slew cap fanout} -digits 1 > $reports/${mode}_${corner}_${check}_path.rpt
  if {$worst < 0} {
    puts [format "flat: FAIL %s %s %s slack %.1f ps, paths in %s" $mode $corner $check $worst \
      $reports/${mode}_${corner}_${check}_path.rpt]
    set failed 1
  }
}

# Report the scan ports' worst paths
if {$mode eq "shift"} {
  foreach name {scan_en scan_in} pattern {scan_en scan_in[*]} {
    foreach side {max min} check {setup hold} {
      set path [lindex [find_timing_paths -from [get_ports $pattern] -path_delay $side -sort_by_slack] 0]
      if {$path eq ""} {
        fail "no $check path from $name"
      }
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      puts [format "flat: %s %s %s from %s slack %.1f ps at %s" $mode $corner $check $name $slack $endpoint]
      puts [format "figure: flat_%s_%s_%s_%s_slack_ps %.1f 0 pme_top" $mode $corner $name $check $slack]
      report_checks -from [get_ports $pattern] -path_delay $side -fields {slew cap fanout} -digits 1 \
        > $reports/${mode}_${corner}_${name}_${check}_path.rpt
    }
  }
}
puts "flat: timed in [expr {[clock seconds] - $started}] s"

# Estimated or missing parasitics never pass
if {$parasitics ne "extracted" || [llength $missing]} {
  puts "flat: ran without extracted SPEF, which is no pass"
  if {!$development} {
    fail "no extracted SPEF for $mode $corner"
  }
  puts "flat: development run, so the status follows slack alone"
  puts [expr {$failed ? "FLAT FAIL" : "FLAT MET, DEVELOPMENT RUN ONLY"}]
  exit $failed
}
puts [expr {$failed ? "FLAT FAIL" : "FLAT PASS"}]
exit $failed
