# Cell census of a layout

set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set level $::env(CENSUS_LEVEL)
set report_file $::env(CENSUS_REPORT)

proc fail {message} {
  puts "census: FAIL $message"
  exit 1
}

foreach file [list $::env(CENSUS_DB) $::env(CENSUS_NETLIST)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# Read the synthesized instances, name and master
# Names are compared without the escapes that the netlist and the database write differently.
set synthesized [dict create]
set netlist [open $::env(CENSUS_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^  ([A-Za-z][A-Za-z0-9_]*) (\S+)\s+\($} $line -> master name]} {
    dict set synthesized [string map {\\ {}} $name] $master
  }
}
close $netlist
if {[dict size $synthesized] == 0} {
  fail "no instances read from $::env(CENSUS_NETLIST)"
}
puts "census: $level, [dict size $synthesized] synthesized instances in $::env(CENSUS_NETLIST)"

# Name the class of an instance that synthesis did not make
# Each pattern is the name that a flow step gives the cells it inserts.
set inserted_classes {
  {^hold\d+$}                     hold
  {^clkbuf_}                      clock_tree
  {^clkload\d+$}                  clock_tree
  {^late_clock\d*$}               clock_late
  {^gated_clock\d*$}              clock_balance
  {^macro_clock_buffer_\d+$}      clock_macro
  {^_\d+__(half|sum)$}            adder_rebuilt
  {_balance\d*$}                  clock_balance
  {^(rebuffer|split)\d+$}         repair_timing
  {^remap\d+$}                    repair_remap
  {^(load_slew|max_length|wire)\d+$} repair_slew
  {^(input|output)\d+$}           port_buffer
  {^cross_\d+_\d+_buffer$}        crossing
  {^broadcast_\d+_column\d+_(band|channel)$} broadcast
  {^scan_out_buffer_\d+$}         scan_buffer
  {^scan_(in|out)_?\d+_feed\d+$}  scan_feed
  {^scan_(in|out)_?\d+_buffer$}   scan_buffer
}
proc inserted_class {name} {
  global inserted_classes
  foreach {pattern class} $inserted_classes {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return ""
}

# Sort every instance of the layout into one class
read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
set counts [dict create]
set masters [dict create]
set unknown {}
set found [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $synthesized $name]} {
    dict set found $name 1
  }
  if {[[$inst getMaster] isBlock]} {
    set class macro
  } elseif {[string match TAPCELL* $master]} {
    set class [expr {[string match PHY_EDGE_ROW_* $name] ? "tap_row_end" : "tap"}]
  } elseif {[string match decap_northeast_* $name]} {
    set class decap_northeast
  } elseif {[regexp {^(FILLER|DECAP)} $master -> kind]} {
    set class [expr {$kind eq "DECAP" ? "fill_decap" : "fill_filler"}]
  } elseif {[dict exists $synthesized $name]} {
    set before [dict get $synthesized $name]
    if {[string match DFF* $before] && [string match SDF* $master]} {
      set class synthesized_scan_swap
    } elseif {$before ne $master} {
      set class synthesized_resized
    } else {
      set class synthesized
    }
  } else {
    set class [inserted_class $name]
    if {$class eq ""} {
      set class unknown
      lappend unknown "$name $master"
    }
  }
  dict incr counts $class
  dict incr masters "$class $master"
}

# Count the synthesized instances that the layout no longer holds
set removed [dict create]
dict for {name master} $synthesized {
  if {![dict exists $found $name]} {
    dict incr removed $master
  }
}
set removed_count 0
dict for {master count} $removed {
  incr removed_count $count
}

# Report
set classes {
  synthesized synthesized_resized synthesized_scan_swap macro
  tap tap_row_end scan_buffer scan_feed hold
  repair_timing repair_remap repair_slew port_buffer crossing broadcast
  clock_tree clock_late clock_balance clock_macro adder_rebuilt
  fill_filler fill_decap decap_northeast unknown
}
set report [open $report_file w]
puts $report "census of $::env(CENSUS_DB)"
puts $report "synthesized instances [dict size $synthesized] ($::env(CENSUS_NETLIST))"
set total 0
set instances 0
foreach class $classes {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  incr total $count
  if {![string match fill_* $class] && $class ne "decap_northeast"} {
    incr instances $count
  }
  puts $report [format "class %-22s %9d" $class $count]
  puts [format "census: %-22s %9d" $class $count]
}
puts $report [format "class %-22s %9d" removed $removed_count]
puts $report [format "total without fill %9d" $instances]
puts $report [format "total %9d" $total]
puts [format "census: removed synthesized     %9d" $removed_count]
puts [format "census: total without fill      %9d" $instances]
puts [format "census: total                   %9d" $total]

# List masters by class
foreach key [lsort [dict keys $masters]] {
  puts $report [format "master %-50s %9d" $key [dict get $masters $key]]
}
dict for {master count} $removed {
  puts $report [format "master %-50s %9d" "removed $master" $count]
}
foreach line $unknown {
  puts $report "unknown $line"
}
close $report
puts "census: wrote $report_file"

if {[llength $unknown]} {
  fail "[llength $unknown] instances match no class, first [lindex $unknown 0]"
}
if {$total != [llength [$block getInsts]]} {
  fail "counted $total of [llength [$block getInsts]] instances"
}
