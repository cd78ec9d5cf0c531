# Threshold voltage swaps that keep a setup margin

# Swap the LVT data cells whose outputs keep less than a setup margin to SLVT, clock cells left
# out, and with registers set, the registers that end such paths too; then take back each swap
# that leaves one of the cell's pins with less than a hold margin. Registers stay out where they
# are to stay LVT. The slice's final stage holds the first copy of this procedure, with the
# registers always in. Needs flow/common/vt_recover.tcl. Returns the cells that kept their swap.
proc vt_speedup_margin {setup_margin hold_margin registers} {
  set block [ord::get_db_block]
  set candidates [dict create]
  foreach inst [$block getInsts] {
    if {[vt_output_slack $inst 1e9] < $setup_margin} {
      dict set candidates [$inst getName] $inst
    }
  }
  set ends {}
  if {$registers} {
    set ends [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                -slack_max $setup_margin]
  }
  foreach path $ends {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $end instance]]]
    if {$inst ne "NULL"} {
      dict set candidates [$inst getName] $inst
    }
  }
  set swapped {}
  dict for {name inst} $candidates {
    set master [$inst getMaster]
    set twin [vt_slvt_twin $master]
    if {$twin eq "NULL" || [$inst isDoNotTouch] || [vt_drives_clock $inst]
        || (!$registers && [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]])} {
      continue
    }
    $inst swapMaster $twin
    lappend swapped [list $inst $master]
  }
  set restored 0
  foreach item $swapped {
    lassign $item inst master
    set name [string map {[ \\[ ] \\]} [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $hold_margin} {
        $inst swapMaster $master
        incr restored
        break
      }
    }
  }
  puts "vt: [llength $swapped] LVT cells on paths under $setup_margin ps swapped to SLVT, $restored taken back under $hold_margin ps of hold"
  return [expr {[llength $swapped] - $restored}]
}
