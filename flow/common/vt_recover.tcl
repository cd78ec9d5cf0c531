# Threshold voltage recovery

# Return the LVT twin of an SLVT master, or NULL
proc vt_lvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
}

# Return the worst setup slack at the outputs of an instance, in ps, or a large
# negative value where an output's slew exceeds a cap
proc vt_output_slack {inst slew_cap} {
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $slew_cap} {
      return -1e9
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap SLVT cells back to LVT while the paths through them keep a margin.
# Each round swaps the cells above the margin, times the design again and takes back the swaps
# whose outputs fell below half the margin. A cell whose output slew is above 200 ps stays, and
# a swap that takes it above 250 ps, against the kit's 320 ps, is taken back.
proc vt_recover {margin rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set swapped {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set twin [vt_lvt_twin $master]
      if {$twin eq "NULL" || [$inst isDoNotTouch] || [vt_drives_clock $inst]} {
        continue
      }
      if {[vt_output_slack $inst 180.0] > $margin} {
        lappend swapped [list $inst $master]
        $inst swapMaster $twin
      }
    }
    set restored 0
    foreach item $swapped {
      lassign $item inst master
      if {[vt_output_slack $inst 230.0] < $margin / 2.0} {
        $inst swapMaster $master
        incr restored
      }
    }
    puts "vt: round $round swapped [llength $swapped] SLVT cells to LVT and restored $restored"
    if {[llength $swapped] - $restored == 0} {
      break
    }
  }
}

# Return the SLVT share of the standard cells, without taps and fill
proc vt_slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAP* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

# Return the SLVT twin of an LVT master, or NULL
# Flops, latches and clock gates keep LVT: the kit update bans their SLVT twins.
proc vt_slvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
    return NULL
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

# Return 1 where an instance drives a clock net: the trees keep their cells
proc vt_drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Swap LVT cells to SLVT where an output's setup slack is below a margin, a round at a time.
# The swap keeps each cell's footprint and pins, so the routes stand. A clock buffer whose
# output's worst path misses takes its twin too, which brings that branch's launch forward.
# Returns the cells swapped.
proc vt_speedup {margin rounds} {
  set block [ord::get_db_block]
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set swapped 0
    foreach inst [$block getInsts] {
      set twin [vt_slvt_twin [$inst getMaster]]
      if {$twin eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      if {[vt_output_slack $inst 1e9] < $margin} {
        $inst swapMaster $twin
        incr swapped
      }
    }
    puts "vt: round $round swapped $swapped LVT cells under $margin ps to SLVT"
    incr total $swapped
    if {$swapped == 0} {
      break
    }
  }
  return $total
}

# Swap the LVT data cells between the input ports and their first registers to SLVT where the
# path keeps less than a margin of setup slack. Returns the cells swapped.
# Sign-off counts input budgets from a register whose clock arrival is the mean, and picks that
# register before it reads the parasitics; the flow picks its own on other wires, and read the
# slice's input paths 7 ps better than sign-off did (runs/pnr-slice-06). The input paths carry
# the hold buffers of the 20 ps earliest input, which are swapped here with the register that
# ends the path, whose SLVT twin has the shorter setup time.
proc vt_speedup_inputs {margin} {
  set swapped 0
  set ports 0
  foreach port [all_inputs -no_clocks] {
    set path [find_timing_paths -path_delay max -from $port]
    if {$path eq "" || [get_property $path slack] >= $margin} {
      continue
    }
    incr ports
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [vt_drives_clock $inst]} {
        continue
      }
      set twin [vt_slvt_twin [$inst getMaster]]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
      }
    }
  }
  puts "vt: $swapped LVT cells on $ports input paths under $margin ps swapped to SLVT"
  return $swapped
}
