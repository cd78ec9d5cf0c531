# Slew on sign-off's extraction

set extract_script [file dirname [file normalize [info script]]]/extract_openroad.tcl

# Extract as sign-off does, with OpenROAD's extractor, and read the result into every corner
proc signoff_parasitics {name corners} {
  set def $::out_dir/$name.def
  set spef $::out_dir/$name.spef
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $::extract_script >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Return the worst input pin of a net's cells and its slew on the wires at hand, in ps
proc net_worst_slew {net} {
  set worst 0.0
  set worst_name ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_name $name
    }
  }
  return [list $worst_name $worst]
}

# Return the routed signal nets with a pin over the slew threshold, in ps
proc slew_nets {threshold} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    if {[lindex [net_worst_slew $net] 1] > $threshold} {
      lappend found $net
    }
  }
  return $found
}

# List the worst input pin of each given net with its slew, in ps
proc slew_pins {nets} {
  set lines {}
  foreach net $nets {
    lassign [net_worst_slew $net] name slew
    lappend lines [format "%s %.1f ps (net %s)" $name $slew [$net getName]]
  }
  return $lines
}

# Route the given nets again with twice the M7 width and three times its spacing
proc widen_nets {nets drc_report {layers {}}} {
  if {[llength $nets] == 0} {
    puts "slew: no net near the slew limit, so none is widened"
    return 0
  }
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule wide_m7] eq "NULL"} {
    create_ndr -name wide_m7 -width {M7 *2} -spacing {M7 *3}
  }
  global_route -start_incremental
  foreach net $nets {
    assign_ndr -ndr wide_m7 -net [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1 {*}$layers
  puts "slew: [llength $nets] nets near the slew limit widened and routed again"
  return [llength $nets]
}
