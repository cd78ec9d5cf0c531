# Threshold voltage swaps that keep a setup margin

# Swap the LVT data cells whose outputs keep less than a setup margin to SLVT, clock cells left
# out, then take back each swap that leaves one of the cell's pins with less than a hold margin.
# Registers stay LVT (vt_slvt_twin). Needs flow/common/vt_recover.tcl. Returns the cells that kept
# their swap.
proc vt_speedup_margin {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set candidates [dict create]
  foreach inst [$block getInsts] {
    if {[vt_output_slack $inst 1e9] < $setup_margin} {
      dict set candidates [$inst getName] $inst
    }
  }
  set swapped {}
  dict for {name inst} $candidates {
    set master [$inst getMaster]
    set twin [vt_slvt_twin $master]
    if {$twin eq "NULL" || [$inst isDoNotTouch] || [vt_drives_clock $inst]} {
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
