# Slice lane regions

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

# Give a free cell to a group that holds its loads
proc absorb_drivers {block owner_name rounds} {
  upvar $owner_name owner
  for {set round 0} {$round < $rounds} {incr round} {
    set added 0
    foreach inst [$block getInsts] {
      set id [$inst getId]
      if {[info exists owner($id)] && $owner($id) >= 0} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || ![$master isCore] || [string match ICG* [$master getName]]} {
        continue
      }
      set groups {}
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$out getNet] getBTerms]]} {
          lappend groups -1
        }
        foreach load [[$out getNet] getITerms] {
          if {$load eq $out} {
            continue
          }
          set load_id [[$load getInst] getId]
          lappend groups [expr {[info exists owner($load_id)] ? $owner($load_id) : -1}]
        }
      }
      # Registers follow most of their loads, logic all of them.
      set share [expr {[$master isSequential] ? 0.8 : 1.0}]
      set best -1
      set best_count 0
      foreach group [lsort -unique $groups] {
        set count [llength [lsearch -all -exact $groups $group]]
        if {$group >= 0 && $count > $best_count} {
          set best $group
          set best_count $count
        }
      }
      if {$best >= 0 && [llength $groups] && $best_count >= $share * [llength $groups]} {
        set owner($id) $best
        incr added
      }
    }
    if {!$added} {
      break
    }
  }
}

proc make_region {block name type boxes} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  return $group
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the macros again and the channel each lane faces
set lane_macros {}
array unset channel_box
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $macro_low_pattern $name -> lane] || [regexp $macro_high_pattern $name -> lane]} {
    lappend lane_macros $lane $inst
    set box [$inst getBBox]
    if {$lane % 2 == 0} {
      set edge($lane,west) [expr {[$box xMax] + int($macro_pin_halo * $dbu)}]
    } else {
      set edge($lane,east) [expr {[$box xMin] - int($macro_pin_halo * $dbu)}]
      set edge($lane,back) [$box xMax]
    }
    if {![info exists band_top] || [$box yMin] < $band_top} {
      set band_top [$box yMin]
    }
  }
}
for {set channel 0} {$channel < $lanes / 2} {incr channel} {
  set west_lane [expr {2 * $channel}]
  set channel_box($channel) [list $edge($west_lane,west) $band_top $edge([expr {$west_lane + 1}],east) [$core yMax]]
}

# Keep each lane's compute cells in its channel, and R with its saved
# copy in the column beside lane 7
set last_lane [expr {$lanes - 1}]
set east_box [list [expr {$edge($last_lane,back) + int($macro_pin_halo * $dbu)}] $band_top [$core xMax] [$core yMax]]
set east [expr {$lanes / 2}]
set channel_box($east) $east_box
array set owner [lane_of_cells $lane_macros $lane_depth $lane_fanout_limit]
foreach id [array names owner] {
  if {$owner($id) >= 0} {
    set owner($id) [expr {$owner($id) / 2}]
  }
}
foreach inst [$block getInsts] {
  if {[regexp $state_register_pattern [$inst getName]]} {
    set owner([$inst getId]) $east
  }
}
absorb_drivers $block owner 3

for {set channel 0} {$channel <= $east} {incr channel} {
  set name [expr {$channel == $east ? "state_column" : "channel_$channel"}]
  set group($channel) [make_region $block $name $region_type [list $channel_box($channel)]]
  set count($channel) 0
}
foreach id [array names owner] {
  set channel $owner($id)
  if {$channel >= 0} {
    $group($channel) addInst [odb::dbInst_getInst $block $id]
    incr count($channel)
  }
}
for {set channel 0} {$channel <= $east} {incr channel} {
  puts "regions: [[$group($channel) getRegion] getName] holds $count($channel) cells"
}
