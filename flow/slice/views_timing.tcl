# Slice timing view of one corner

source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/common/kit.tcl
set corner $::env(SLICE_CORNER)
set final_dir $::env(SLICE_FINAL)
set views $::env(SLICE_VIEWS)

# Load the routed slice with its extracted wires
kit_read $corner
read_def $final_dir/pme_slice.def
set ::clock_tree_built 1
read_sdc $views/pme_slice.views.sdc
read_spef $final_dir/pme_slice.spef

# Return the worst setup and hold slack from each input port, keyed by port
proc input_slacks {} {
  set slacks [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach {check delay} {setup max hold min} {
      set path [find_timing_paths -from $port -path_delay $delay]
      if {$path ne ""} {
        dict set slacks $name $check [get_property $path slack]
      }
    }
  }
  return $slacks
}

# Write the view
# OpenSTA's model counts each port's own register clock into its setup and hold arcs. The
# router's writer left the hold arcs up to 134 ps short of the slice's own timing, which hid
# hold misses at the top's slice pins (run record pnr-top-07).
set model $views/pme_slice_$corner.lib
write_timing_model -library_name pme_slice_$corner $model

# Measure what the derates take at each input
# The model leaves set_timing_derate out of its setup and hold arcs, which then read the slice's
# clock tree and input paths about 20 ps better than flat timing does. Inputs count from the
# clock's edge here, so that the derates act on the paths inside the slice alone.
set inputs [all_inputs -no_clocks]
set_input_delay -clock clk_core -max 0 $inputs
set_input_delay -clock clk_core -min 0 $inputs
set derated [input_slacks]
unset_timing_derate
set plain [input_slacks]

# Measure how much earlier each output can switch than the model states
# The model gives each output its latest clock-to-output, about 10 ps after the earliest at the
# fast corner (a later clock branch and edge), which hid hold misses at the top's slice pins
# from its sign-off (run record pnr-top-13). The fast view, which judges hold, takes the
# earliest arrival instead. The top derates the arcs itself, so the derates stay off here.
set early_shift [dict create]
if {$corner eq "fast"} {
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set arrival {}
      foreach delay {min max} {
        set end [find_timing_paths -${edge}_to $port -path_delay $delay]
        if {$end eq ""} {
          error "views: no $delay path to the $edge of $name"
        }
        if {[get_property [get_property $end startpoint] is_port]} {
          error "views: the $delay path to the $edge of $name starts at a port, not a register"
        }
        dict set arrival $delay [get_property [lindex [get_property $end points] end] arrival]
      }
      dict set early_shift $name $edge [expr {[dict get $arrival min] - [dict get $arrival max]}]
    }
  }
}

# Add each input's derate share to its setup and hold arcs
set channel [open $model]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set check ""
set table ""
set shifted 0
set largest 0.0
set moved 0
set earliest 0.0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set check ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> kind]} {
    set check $kind
  } elseif {[regexp {timing_type : rising_edge;} $line]} {
    set check output
  } elseif {[regexp {timing_type :} $line]} {
    set check ""
  } elseif {$check eq "output" && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {$check eq "output" && [regexp {values\(} $line]} {
    if {$corner eq "fast" && $table in {cell_rise cell_fall}} {
      if {![regexp {^(\s*values\(")([-0-9.,]+)("\);.*)$} $line -> head values tail]} {
        error "views: $pin has a $table table that cannot be read: $line"
      }
      set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      if {![dict exists $early_shift $pin $edge]} {
        error "views: no early arrival measured for the $edge of $pin"
      }
      set shift [dict get $early_shift $pin $edge]
      if {$shift > 0} {
        error "views: the earliest $edge of $pin comes after its latest"
      }
      set shifted_values {}
      foreach value [split $values ,] {
        lappend shifted_values [format %.5f [expr {$value + $shift}]]
      }
      set line "$head[join $shifted_values ,]$tail"
      set earliest [expr {min($earliest, $shift)}]
      incr moved
    }
  } elseif {$check ne "" && $check ne "output" && [regexp {values\(} $line]} {
    if {![regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
      error "views: $pin has a $check arc that is not one value: $line"
    }
    if {![dict exists $derated $pin $check] || ![dict exists $plain $pin $check]} {
      error "views: no $check path from $pin"
    }
    set share [expr {[dict get $plain $pin $check] - [dict get $derated $pin $check]}]
    if {$share < 0} {
      error "views: the derates give $pin [format %.2f $share] ps of $check slack"
    }
    set line [format "%s%.5f%s" $head [expr {$value + $share}] $tail]
    set largest [expr {max($largest, $share)}]
    incr shifted
  }
  lappend out $line
}
set channel [open $model w]
puts -nonewline $channel [join $out "\n"]
close $channel
puts [format "views: %d arcs take the derates, at most %.1f ps" $shifted $largest]
if {$corner eq "fast"} {
  if {$moved != 2 * [dict size $early_shift]} {
    error "views: moved $moved output tables for [dict size $early_shift] outputs"
  }
  puts [format "views: %d output tables take the earliest clock-to-output, up to %.1f ps earlier" $moved [expr {-$earliest}]]
}
puts "views: wrote $model"
