# Trial swap and extraction of one level

set flow_root [file normalize [file dirname [info script]]/../..]
source $flow_root/flow/common/via_resistance.tcl
set_thread_count 4
set level $::env(TRIAL_LEVEL)
set kit $::env(TRIAL_KIT)
set out $::env(TRIAL_OUT)
set banned_file [expr {[info exists ::env(TRIAL_BANNED)] ? $::env(TRIAL_BANNED) : ""}]
set started [clock seconds]
file mkdir $out

proc fail {message} {
  puts "trial: FAIL $message"
  exit 1
}

puts "trial: $level from $::env(TRIAL_ODB)"
puts "trial: wire model of $kit"
foreach file [list $::env(TRIAL_ODB) $kit/rcx_patterns.rules $kit/setRC.tcl] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
read_db $::env(TRIAL_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "the database holds [$block getName], not $level"
}

# Drive size of a cell name, xp5 as 0.5
proc drive_size {drive} {
  return [expr {double([string map {p .} $drive])}]
}

# Nearest allowed twin of a banned cell
# A sequential SLVT cell takes the same cell in LVT, and a banned XOR2 or XNOR2 the next larger
# drive of its own threshold.
proc twin_name {name banned masters} {
  if {[regexp {^(XN?OR2)x(\w+?)_ASAP7_75t_(\w+)$} $name -> kind drive vt]} {
    set best ""
    set best_size 1e9
    foreach candidate $masters {
      if {[regexp "^${kind}x(\\w+?)_ASAP7_75t_${vt}\$" $candidate -> other]
          && ![dict exists $banned $candidate]
          && [drive_size $other] > [drive_size $drive] && [drive_size $other] < $best_size} {
        set best $candidate
        set best_size [drive_size $other]
      }
    }
    return $best
  }
  if {[regexp {^(\w+)_ASAP7_75t_SL$} $name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  return ""
}

# Swap every banned cell for its twin
set swaps [dict create]
if {$banned_file ne ""} {
  if {![file exists $banned_file]} {
    fail "no banned cell list $banned_file"
  }
  set channel [open $banned_file]
  set banned [dict create]
  foreach name [split [read $channel] "\n"] {
    if {[string trim $name] ne ""} {
      dict set banned [string trim $name] 1
    }
  }
  close $channel
  if {[dict size $banned] == 0} {
    fail "$banned_file lists no cell"
  }
  set db [ord::get_db]
  set masters {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      lappend masters [$master getName]
    }
  }
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $banned $name]} {
      continue
    }
    set twin [twin_name $name $banned $masters]
    set twin_master [expr {$twin eq "" ? "NULL" : [$db findMaster $twin]}]
    if {$twin_master eq "NULL" || [dict exists $banned $twin]} {
      fail "no allowed twin for [$inst getName] ($name)"
    }
    if {![$inst swapMaster $twin_master]} {
      fail "[$inst getName] did not take $twin"
    }
    dict incr swaps "$name -> $twin"
  }
  set total 0
  dict for {kind count} $swaps {
    puts "swap: $kind $count"
    incr total $count
  }
  puts "swap: $total cells swapped on $level"
  foreach inst [$block getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      fail "[$inst getName] is still [[$inst getMaster] getName]"
    }
  }
  if {$total > 0} {
    write_db $out/$level.odb
    puts "trial: swapped database written to $out/$level.odb"
  }
} else {
  puts "swap: none, the layout as routed"
}

# Extract with the kit's rules and write the netlist beside the parasitics
kit_via_resistance $kit/setRC.tcl
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/$level.spef
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/$level.v
puts "trial: $level extracted in [expr {[clock seconds] - $started}] s, $out/$level.spef"
