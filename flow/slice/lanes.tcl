# Slice lane ownership

# Give each cell within a few gates of a lane's SRAM outputs to that lane,
# walking forward through logic and registers alike. A cell first reached
# from two lanes at the same depth is left free.
proc lane_of_cells {lane_macros depth_limit fanout_limit} {
  array set depth {}
  array set owner {}
  set front {}
  foreach {lane macro} $lane_macros {
    foreach iterm [$macro getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [list [$iterm getNet] $lane]
      }
    }
  }
  for {set level 1} {$level <= $depth_limit && [llength $front]} {incr level} {
    set next {}
    foreach item $front {
      lassign $item net lane
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
          continue
        }
        set id [$inst getId]
        if {![info exists depth($id)]} {
          set depth($id) $level
          set owner($id) $lane
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] $lane]
            }
          }
        } elseif {$depth($id) == $level && $owner($id) != $lane} {
          set owner($id) -1
        }
      }
    }
    set front $next
  }
  return [array get owner]
}
