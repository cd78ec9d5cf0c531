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

# Add each input's derate share to its setup and hold arcs
set channel [open $model]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set check ""
set shifted 0
set largest 0.0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set check ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> kind]} {
    set check $kind
  } elseif {[regexp {timing_type :} $line]} {
    set check ""
  } elseif {$check ne "" && [regexp {values\(} $line]} {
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
puts "views: wrote $model"
