# Kit-update ECO steps shared by the levels

# Return each instance's master, keyed by instance name
proc eco_cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Read the derived kit's list of banned cells
proc eco_banned_cells {file} {
  if {![file exists $file]} {
    error "eco: $file is missing, so the banned cells are unknown"
  }
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $channel
  if {[llength $names] == 0} {
    error "eco: $file lists no banned cell"
  }
  return $names
}

# Return the nearest allowed twin of a banned master
# The smallest XOR2 and XNOR2 take the next drive of the same threshold; SLVT sequential cells
# take the LVT cell of the same name, which has the same footprint and pins.
proc eco_twin {master_name banned} {
  if {[regexp {^(XOR2|XNOR2)xp5_(ASAP7_75t_[A-Z]+)$} $master_name -> kind vt]} {
    set twin ${kind}x1_$vt
  } elseif {[regexp {^(.*)_ASAP7_75t_SL$} $master_name -> base]} {
    set twin ${base}_ASAP7_75t_L
  } else {
    error "eco: no rule gives a twin for the banned cell $master_name"
  }
  if {[lsearch -exact $banned $twin] >= 0} {
    error "eco: the twin $twin of $master_name is banned too"
  }
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL"} {
    error "eco: the twin $twin of $master_name is not in the kit"
  }
  return $master
}

# Swap every banned cell for its twin, and return the cells whose footprint changed
proc eco_replace_banned {banned_file} {
  set banned [eco_banned_cells $banned_file]
  set kinds [dict create]
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[lsearch -exact $banned $name] < 0} {
      continue
    }
    set twin [eco_twin $name $banned]
    if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
      lappend moved $inst
    }
    $inst swapMaster $twin
    dict incr kinds "$name -> [$twin getName]"
  }
  set total 0
  dict for {kind count} $kinds {
    puts "eco: swapped $count x $kind"
    incr total $count
  }
  puts "eco: $total banned cells swapped, [llength $moved] of them with a new footprint"
  return $moved
}

# Legalise the swapped cells of a new footprint and route their nets again
proc eco_route_moved {moved drc_report {layers {}}} {
  if {[llength $moved] == 0} {
    puts "eco: no footprint changed, so nothing is routed again here"
    return
  }
  set block [ord::get_db_block]
  set before [net_pins $block]
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  set after [net_pins $block]
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "eco: $touched nets of the swapped cells routed again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1 {*}$layers
}

# Print the slack, the failing ends and the limits' misses on the wires at hand
proc eco_report {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set total [sta::total_negative_slack -max]
  set failing [sta::endpoint_violation_count max]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts [format "eco: %s, setup %.1f ps on %d failing ends (total %.1f ps), hold %.1f ps, %d slew and %d load misses" \
    $label $setup $failing $total $hold $slews $loads]
}

# Stop if a banned cell is left
proc eco_check_banned {banned_file} {
  set banned [eco_banned_cells $banned_file]
  set left 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $banned [[$inst getMaster] getName]] >= 0} {
      puts "eco: banned cell left: [$inst getName] ([[$inst getMaster] getName])"
      incr left
    }
  }
  if {$left > 0} {
    error "eco: $left banned cells are left"
  }
  puts "eco: no banned cell is left"
}

# Count what the ECO changed against the instances of the frozen layout
# A master of the same function and threshold with another drive counts as resized, the same
# cell with another threshold as swapped. Fillers and decoupling cells are left out.
proc eco_changes {start_masters} {
  set now [eco_cell_masters]
  set counts [dict create added 0 removed 0 resized 0 swapped 0 replaced 0]
  set kinds [dict create]
  dict for {name master} $now {
    if {[regexp {^(FILLER|DECAP)} $master]} {
      continue
    }
    if {![dict exists $start_masters $name]} {
      dict incr counts added
      dict incr kinds "added $master"
      continue
    }
    set old [dict get $start_masters $name]
    if {$old eq $master} {
      continue
    }
    regexp {^(.*?)(x[0-9a-z]+)?_ASAP7_75t_([A-Z]+)$} $old -> old_base old_drive old_vt
    regexp {^(.*?)(x[0-9a-z]+)?_ASAP7_75t_([A-Z]+)$} $master -> new_base new_drive new_vt
    if {$old_base eq $new_base && $old_drive eq $new_drive} {
      dict incr counts swapped
      dict incr kinds "swapped $old_vt -> $new_vt"
    } elseif {$old_base eq $new_base} {
      dict incr counts resized
    } else {
      dict incr counts replaced
      dict incr kinds "replaced $old -> $master"
    }
  }
  dict for {name master} $start_masters {
    if {![regexp {^(FILLER|DECAP)} $master] && ![dict exists $now $name]} {
      dict incr counts removed
    }
  }
  puts [format "eco: changes, %d cells added, %d removed, %d resized, %d swapped in threshold, %d replaced" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts swapped] \
    [dict get $counts replaced]]
  foreach kind [lsort [dict keys $kinds]] {
    puts "eco: changes, [dict get $kinds $kind] x $kind"
  }
}

# Extract with the router and read the result into every corner
proc eco_router_parasitics {name corners} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out_dir/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $::out_dir/$name.spef
  }
}

# Return the worst hold end at a corner and its slack
proc eco_worst_hold {corner} {
  set path [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 1] 0]
  return [list [get_property $path endpoint] [get_property $path slack]]
}

