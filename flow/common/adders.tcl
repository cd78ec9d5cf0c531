# Sum-only full adders

# Rebuild each full adder whose carry nothing reads as an XOR2 and an XNOR2
# Synthesis leaves a few adder cells with the carry unread; the sum alone takes two gates.
proc replace_sum_only_adders {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set replaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^FAx1_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
      continue
    }
    set carry [[$inst findITerm CON] getNet]
    if {$carry ne "NULL"} {
      set read 0
      foreach iterm [$carry getITerms] {
        if {[$iterm isInputSignal]} {
          set read 1
        }
      }
      if {$read || [llength [$carry getBTerms]] > 0} {
        continue
      }
    }
    set name [$inst getName]
    set nets {}
    foreach term {A B CI SN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    if {$carry ne "NULL" && [llength [$carry getITerms]] == 0} {
      odb::dbNet_destroy $carry
    }
    set half [odb::dbNet_create $block ${name}_half_sum]
    set first [odb::dbInst_create $block [$db findMaster XOR2x1_ASAP7_75t_$vt] ${name}_half]
    [$first findITerm A] connect [dict get $nets A]
    [$first findITerm B] connect [dict get $nets B]
    [$first findITerm Y] connect $half
    set second [odb::dbInst_create $block [$db findMaster XNOR2x1_ASAP7_75t_$vt] ${name}_sum]
    [$second findITerm A] connect $half
    [$second findITerm B] connect [dict get $nets CI]
    [$second findITerm Y] connect [dict get $nets SN]
    incr replaced
  }
  puts "adders: $replaced full adders with an unread carry rebuilt as XOR2 and XNOR2"
  return $replaced
}
