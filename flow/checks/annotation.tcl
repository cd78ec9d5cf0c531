# Drivers without parasitics

# Return the drivers that the parasitics leave out, as the count whose net has a load, the count
# of outputs left open and the count listed. A listed port is taken as a driver only where ports
# is 1. Calls the caller's fail on a report that it can't read or counts that don't add up.
proc unannotated_drivers {ports} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail "no count of unannotated drivers in: $annotation"
  }
  set loaded 0
  set open_outputs 0
  set listing 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ unannotated drivers} $name]} {
      set listing 1
      continue
    }
    if {[regexp {^Found \d+ partially unannotated drivers\.$} $name]} {
      set listing 0
      continue
    }
    if {!$listing || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" && $ports} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      fail "unannotated driver '$name' is not a [expr {$ports ? "pin or port" : "pin"}]"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      incr open_outputs
    } else {
      incr loaded
    }
  }
  if {$loaded + $open_outputs != $listed} {
    fail "counted [expr {$loaded + $open_outputs}] unannotated drivers of $listed listed"
  }
  return [list $loaded $open_outputs $listed]
}
