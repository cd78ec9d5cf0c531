# Pins of the signal nets

# Return each signal net's pins with their places, to find the nets that an edit touches
# A master is named without its threshold flavour, since a swap of flavour keeps the footprint
# and the pins, and so needs no new wires.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] {} footprint
      lappend list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] $footprint
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
