# Scan insertion by odb

source [file join [file dirname [info script]] unloaded.tcl]

# Swap every plain flop for its scan twin, keeping D, CLK and QN; SE goes to
# the enable port and SI stays open until the chains are stitched.
proc scan_swap_flops {flop_map enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set unmapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set scan_master ""
    foreach {pattern prefix} $flop_map {
      if {[regexp $pattern $master_name -> vt]} {
        set scan_master [$db findMaster $prefix$vt]
        break
      }
    }
    if {$scan_master eq ""} {
      if {[$inst isCore] && [[$inst getMaster] isSequential] && ![string match ICG* $master_name]} {
        incr unmapped
        puts "scan: no scan twin for [$inst getName] ($master_name)"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      lappend nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {term net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $term] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped, $unmapped sequential cells without a twin"
  return $unmapped
}

# Clock root of a flop: follow the clock net back through buffers and gates
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set term [[$iterm getMTerm] getName]
        if {$term in {A CLK}} {
          set next [$iterm getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_cut_port_driver {port_net} {
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      remove_idle_driver $inst
    }
  }
}

# Return the flop of a list nearest a port, and the list without it
proc scan_take_nearest {flops port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set best_distance 0
  set index 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list [lindex $flops $best] [lreplace $flops $best $best]]
}

# Stitch placed scan flops into chains by location. Each chain takes a
# stripe of the die, runs north on the stripe's west half and back south on
# its east half. Its first and last flops are the free flops nearest its two
# ports, so the long wires between them and the stripe carry only shift
# data. Chains never mix clocks.
proc scan_stitch_chains {chain_count limit in_format out_format} {
  set block [ord::get_db_block]
  set by_clock [dict create]
  foreach flop [scan_flops] {
    set root [scan_clock_root $flop]
    if {$root eq ""} {
      error "scan: [$flop getName] has no clock port behind it"
    }
    dict lappend by_clock $root $flop
  }
  set total 0
  dict for {clock flops} $by_clock {
    incr total [llength $flops]
  }
  if {$total > $chain_count * $limit} {
    error "scan: $total flops exceed $chain_count chains of $limit"
  }

  # Share chains among clocks by flop count
  set shares [dict create]
  set left $chain_count
  set clocks [dict keys $by_clock]
  foreach clock $clocks {
    set count [llength [dict get $by_clock $clock]]
    set share [expr {max(1, int(ceil(double($count) / $limit)))}]
    dict set shares $clock $share
    incr left -$share
  }
  if {$left < 0} {
    error "scan: clocks need more than $chain_count chains"
  }
  dict set shares [lindex $clocks 0] [expr {[dict get $shares [lindex $clocks 0]] + $left}]

  set chain 0
  set lengths {}
  dict for {clock flops} $by_clock {
    set share [dict get $shares $clock]

    # Take each chain's end flops beside its ports first
    set ends [dict create]
    for {set part 0} {$part < $share} {incr part} {
      lassign [scan_take_nearest $flops [format $in_format [expr {$chain + $part}]]] head flops
      lassign [scan_take_nearest $flops [format $out_format [expr {$chain + $part}]]] tail flops
      dict set ends $part [list $head $tail]
    }

    set keyed {}
    foreach flop $flops {
      lassign [$flop getLocation] x y
      lappend keyed [list $x $y $flop]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set count [llength $keyed]
    for {set part 0} {$part < $share} {incr part} {
      set first [expr {$part * $count / $share}]
      set last [expr {($part + 1) * $count / $share - 1}]
      set stripe [lrange $keyed $first $last]
      set half [expr {[llength $stripe] / 2}]
      set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
      set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
      lassign [dict get $ends $part] head tail
      set order [concat [list [list {*}[$head getLocation] $head]] $up $down [list [list {*}[$tail getLocation] $tail]]]

      set in_net [scan_port_net $block [format $in_format $chain]]
      set out_net [scan_port_net $block [format $out_format $chain]]
      scan_cut_port_driver $out_net
      set previous $in_net
      foreach item $order {
        set flop [lindex $item 2]
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$flop findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_net_${chain}_[$flop getId]"]
          $qn connect $previous
        }
      }

      # Buffer the last flop onto the port, which the tie cell left
      set out_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
      [$out_buffer findITerm A] connect $previous
      [$out_buffer findITerm Y] connect $out_net
      lassign [[lindex $order end 2] getLocation] x y
      $out_buffer setLocation $x $y
      $out_buffer setPlacementStatus PLACED
      lappend lengths [llength $order]
      puts "scan: chain $chain clock $clock [llength $order] flops"
      incr chain
    }
  }
  for {} {$chain < $chain_count} {incr chain} {
    lappend lengths 0
    puts "scan: chain $chain empty"
  }
  return $lengths
}
