# Stage checks

proc check_fail {stage message} {
  puts "$stage: FAIL $message"
  global check_failures
  incr check_failures
}

# Read constraints and fail on any that match nothing
proc check_read_sdc {stage sdc_file} {
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc_file} error]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    check_fail $stage "constraints do not read: $error"
  }
  foreach line [split $text "\n"] {
    if {[regexp {not found|does nothing|matches nothing|no objects|Error} $line]} {
      check_fail $stage "constraint: $line"
    }
  }
}

# check_setup must be clean
proc check_constraints {stage report_file} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  set out [open $report_file w]
  puts -nonewline $out $text
  close $out
  foreach line [split $text "\n"] {
    if {[string match Warning* $line]} {
      check_fail $stage "check_setup: $line"
    }
  }
}

# Every macro placed, fixed, inside the core, on the manufacturing grid and apart
proc check_macros {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db] getTech]
  set step [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      check_fail $stage "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      check_fail $stage "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $step || $y % $step} {
      check_fail $stage "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        check_fail $stage "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  puts "$stage: [llength $boxes] macros checked"
}

# Every supply pin on its net, and each net one grid
proc check_supplies {stage} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "$stage: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$open} {
    check_fail $stage "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} error]} {
      check_fail $stage "grid of $net: $error"
    }
  }
}

proc check_end {stage} {
  global check_failures
  if {$check_failures} {
    puts "$stage: $check_failures checks failed"
    exit 1
  }
  puts "$stage: checks pass"
}

set check_failures 0
