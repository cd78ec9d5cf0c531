# Slice lane regions

source $flow_root/flow/slice/lanes.tcl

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

# Keep each lane's compute cells in its channel, near the read pins
set lane_macros {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend lane_macros $lane $ram(low,$lane) $lane $ram(high,$lane)
}
set region_low [expr {[read_height [expr {$row_bits - 1}]] - $region_margin}]
set region_high [expr {[read_height [expr {$pattern_bits - 1}]] + $region_margin}]
for {set channel 0} {$channel < $lanes / 2} {incr channel} {
  set channel_box($channel) [list [expr {int($channel_west($channel) * $dbu)}] [expr {int($region_low * $dbu)}] \
    [expr {int($channel_east($channel) * $dbu)}] [expr {int($region_high * $dbu)}]]
}
array set owner [lane_of_cells $lane_macros $lane_depth $lane_fanout_limit]
foreach id [array names owner] {
  if {$owner($id) >= 0} {
    set owner($id) [expr {$owner($id) / 2}]
  }
}
absorb_drivers $block owner 3

# R and R_prev stay in the east column
foreach inst [$block getInsts] {
  if {[regexp $state_register_pattern [$inst getName]]} {
    set owner([$inst getId]) -1
  }
}

for {set channel 0} {$channel < $lanes / 2} {incr channel} {
  set name "channel_$channel"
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
for {set channel 0} {$channel < $lanes / 2} {incr channel} {
  puts "regions: [[$group($channel) getRegion] getName] holds $count($channel) cells"
}
