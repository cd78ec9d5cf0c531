# Top timing view of one corner

set_thread_count [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 4}]
set platform $::env(PLATFORM_DIR)
set corner $::env(TOP_CORNER)
set final_dir $::env(TOP_FINAL)
set slice_views $::env(SLICE_VIEWS)
set views $::env(TOP_VIEWS)
set started [clock seconds]

# Read the kit and the slice as a hardened block
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $slice_views/pme_slice.lef
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $slice_views/pme_slice_$corner.lib

# Load the final top with its extracted wires
read_def $final_dir/pme_top.def
set ::clock_tree_built 1
read_sdc $views/pme_top.views.sdc
read_spef $final_dir/pme_top.spef
puts "views: $corner loaded in [expr {[clock seconds] - $started}] s"

# Write the view, under a name of its own until the arcs take the derates
set model $views/pme_top_$corner.lib
write_timing_model -library_name pme_top_$corner $model.part
puts "views: $corner model written in [expr {[clock seconds] - $started}] s"

# Find the clock of each input's setup and hold arcs
set channel [open $model.part]
set lines [split [read $channel] "\n"]
close $channel
set clock_of_port [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of_port [get_full_name $source] [get_name $clock]
    }
}
set arc_clocks [dict create]
set pin ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
        set related_pin $related
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line]} {
        if {![dict exists $clock_of_port $related_pin]} {
            error "views: $pin has an arc from $related_pin, which no clock enters"
        }
        set clock [dict get $clock_of_port $related_pin]
        if {![dict exists $arc_clocks $pin] || $clock ni [dict get $arc_clocks $pin]} {
            dict lappend arc_clocks $pin $clock
        }
    } elseif {[regexp {timing_type : ((setup|hold)_falling);} $line -> kind]} {
        error "views: $pin has a $kind arc, which the derates' share leaves out"
    }
}

# Return the worst setup and hold slack from each input to each of its clocks
proc input_slacks {arc_clocks} {
    set slacks [dict create]
    dict for {name clocks} $arc_clocks {
        foreach clock $clocks {
            foreach {check delay} {setup max hold min} {
                set path [lindex [find_timing_paths -from [get_ports $name] -to [get_clocks $clock] -path_delay $delay -sort_by_slack] 0]
                if {$path ne ""} {
                    dict set slacks $name $clock $check [get_property $path slack]
                }
            }
        }
    }
    return $slacks
}

# Measure what the derates take at each input
# As in the slice's views, the model leaves set_timing_derate out of its setup and hold arcs. Each
# input counts from the edge of its arcs' clocks here, so that the derates act on the top's own
# paths alone. The views' constraints hold no input delays to be replaced.
dict for {name clocks} $arc_clocks {
    foreach clock $clocks {
        set_input_delay -clock $clock 0 -add_delay [get_ports $name]
    }
}
set derated [input_slacks $arc_clocks]
unset_timing_derate
set plain [input_slacks $arc_clocks]
puts "views: $corner inputs measured in [expr {[clock seconds] - $started}] s"

# Measure how much earlier each output can switch than the model states
# As in the slice's views, the model gives each output its latest clock-to-output, which can come
# several ps after the earliest at the fast corner and would hide hold at the chip's receivers.
# The fast view takes the earliest arrival from each clock instead, without derates, since the
# chip derates the arcs itself.
set output_clocks [dict create]
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
        set related_pin $related
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
        if {![dict exists $clock_of_port $related_pin]} {
            error "views: $pin has a clock-to-output arc from $related_pin, which no clock enters"
        }
        dict lappend output_clocks $pin [dict get $clock_of_port $related_pin]
    } elseif {[regexp {timing_type : falling_edge;} $line]} {
        error "views: $pin has a falling_edge arc, which the fast view's mend leaves out"
    }
}
set early_shift [dict create]
if {$corner eq "fast"} {
    dict for {name clocks} $output_clocks {
        foreach clock $clocks {
            foreach edge {rise fall} {
                set arrival {}
                foreach delay {min max} {
                    set end [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $name] -path_delay $delay]
                    if {$end eq ""} {
                        error "views: no $delay path from $clock to the $edge of $name"
                    }
                    dict set arrival $delay [get_property [lindex [get_property $end points] end] arrival]
                }
                dict set early_shift $name $clock $edge [expr {[dict get $arrival min] - [dict get $arrival max]}]
            }
        }
    }
    puts "views: $corner outputs measured in [expr {[clock seconds] - $started}] s"
}

# Add each input's derate share to its setup and hold arcs, and move the fast view's outputs
set moved 0
set earliest 0.0
set pin ""
set check ""
set shifted 0
set largest 0.0
set out {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set pin $name
        set check ""
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
        set related_pin $related
    } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> kind]} {
        set check $kind
        set clock [dict get $clock_of_port $related_pin]
    } elseif {[regexp {timing_type : rising_edge;} $line]} {
        set check output
        set clock [dict get $clock_of_port $related_pin]
    } elseif {[regexp {timing_type :} $line]} {
        set check ""
    } elseif {$check eq "output" && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$check eq "output" && [regexp {values\(} $line]} {
        if {$corner eq "fast" && $table in {cell_rise cell_fall}} {
            if {![regexp {^(\s*values\(")([-0-9.,]+)("\);.*)$} $line -> head values tail]} {
                error "views: $pin has a $table table that cannot be read: $line"
            }
            set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
            set shift [dict get $early_shift $pin $clock $edge]
            if {$shift > 0} {
                error "views: the earliest $edge of $pin from $clock comes after its latest"
            }
            set shifted_values {}
            foreach value [split $values ,] {
                lappend shifted_values [format %.5f [expr {$value + $shift}]]
            }
            set line "$head[join $shifted_values ,]$tail"
            set earliest [expr {min($earliest, $shift)}]
            incr moved
        }
    } elseif {$check ne "" && [regexp {values\(} $line]} {
        if {![regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
            error "views: $pin has a $check arc that is not one value: $line"
        }
        if {![dict exists $derated $pin $clock $check] || ![dict exists $plain $pin $clock $check]} {
            error "views: no $check path from $pin to $clock"
        }
        set share [expr {[dict get $plain $pin $clock $check] - [dict get $derated $pin $clock $check]}]
        if {$share < 0} {
            error "views: the derates give $pin [format %.2f $share] ps of $check slack to $clock"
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
file delete $model.part
puts [format "views: %d arcs of %d inputs take the derates, at most %.1f ps" $shifted [dict size $arc_clocks] $largest]
if {$corner eq "fast"} {
    set tables 0
    dict for {name clocks} $output_clocks {
        incr tables [expr {2 * [llength $clocks]}]
    }
    if {$moved != $tables} {
        error "views: moved $moved of $tables output tables"
    }
    puts [format "views: %d output tables take the earliest clock-to-output, up to %.1f ps earlier" $moved [expr {-$earliest}]]
}
puts "views: wrote $model in [expr {[clock seconds] - $started}] s"
