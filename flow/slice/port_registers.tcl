# Slice port registers

# The register behind each signal port, through at most two single-load
# buffers or inverters
proc port_register {bterm} {
  set net [$bterm getNet]
  set trail {}
  for {set step 0} {$step < 3 && $net ne "NULL"} {incr step} {
    set found ""
    if {[$bterm getIoType] eq "INPUT"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        return {}
      }
      set found [[lindex $loads 0] getInst]
    } else {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set found [$iterm getInst]
        }
      }
    }
    if {$found eq ""} {
      return {}
    }
    set master [$found getMaster]
    if {[$master isSequential]} {
      if {[string match ICG* [$master getName]]} {
        return {}
      }
      return [concat $trail [list $found]]
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return {}
    }
    lappend trail $found
    set next "NULL"
    foreach iterm [$found getITerms] {
      if {[$bterm getIoType] eq "INPUT" && [$iterm isOutputSignal]} {
        set next [$iterm getNet]
      }
      if {[$bterm getIoType] ne "INPUT" && [$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return {}
}

# Hold each output register beside its pin while the rest is placed, since
# the slice has only 150 ps between a register and its pin. Input registers
# are left free: held too, they drag their logic into the band.
set anchored {}
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set cells [port_register $bterm]
  if {![llength $cells]} {
    continue
  }
  set pin_box [$bterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  foreach cell $cells {
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $core_bottom
    $cell setPlacementStatus FIRM
    lappend anchored $cell
  }
}
puts "ports: [llength $anchored] port registers and buffers held at their pins"
