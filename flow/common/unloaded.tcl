# Cells that drive nothing

# Remove a tie, buffer or inverter that drives nothing, then the same for its own drivers
proc remove_idle_driver {inst} {
  if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] > 0} {
        return
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          return
        }
      }
    } else {
      lappend inputs $net
    }
  }
  puts "removed [$inst getName] ([[$inst getMaster] getName]), which drove nothing"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set inst ""
      break
    }
  }
  if {$inst ne ""} {
    odb::dbInst_destroy $inst
  }
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_idle_driver [$iterm getInst]
      }
    }
  }
}
