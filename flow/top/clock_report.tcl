# Clock tree report at both levels

# Return {pin {early late}} of the rising edge at each register of the top that a clock reaches
# The slices' clock pins are left out; slice_arrivals gives them.
proc clock_arrivals {clock corner} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_property [get_property $pin instance] ref_name] eq "pme_slice"} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            dict set found [get_full_name $pin] [list $early $late]
        }
    }
    return $found
}

# Return the insertion delay inside the slice, {early late}, from its view of a corner
# The view gives it by the clock's slew at the pin; the value at 20 ps is taken.
proc slice_insertion {corner} {
    set file [open [string map [list _slow.lib _$corner.lib] $::env(SLICE_LIB)]]
    set text [read $file]
    close $file
    set times {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind;" $text]
        if {$at < 0 || ![regexp {values\("([-0-9.,]+)"\)} [string range $text $at [expr {$at + 400}]] -> values]} {
            set value 0.0
        } else {
            set values [split $values ,]
            set value [lindex $values [expr {min(3, [llength $values] - 1)}]]
        }
        lappend times $value
    }
    return $times
}

# Return {slice {early late}} of the slices' registers: the pin's arrival and the inner delay
proc slice_arrivals {clock corner} {
    lassign [slice_insertion $corner] inner_early inner_late
    set found {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == pme_slice" *] -filter "name == $clock"] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            dict set found [get_name [get_property $pin instance]] \
                [list [expr {$early + $inner_early}] [expr {$late + $inner_late}]]
        }
    }
    return $found
}

# Return the mean of the midpoints between early and late
proc clock_mean {arrivals} {
    set sum 0.0
    dict for {pin times} $arrivals { set sum [expr {$sum + [tcl::mathop::+ {*}$times] / 2}] }
    expr {[dict size $arrivals] ? $sum / [dict size $arrivals] : 0.0}
}

# Write the latency and skew of each clock and corner, top registers and slices apart
# Early and late are the extremes over the sinks. Mean and skew go by each sink's midpoint
# between its early and late arrival, as the port budgets do.
proc clock_report {stage corners} {
    set file [open $::out_dir/reports/${stage}_clocks.rpt w]
    set line [format "%-6s %-9s %-10s %5s %8s %8s %8s %8s" corner clock level sinks early_ps mean_ps late_ps skew_ps]
    puts $file $line
    puts "clock: $line"
    foreach corner $corners {
        set means {}
        foreach clock {clk_core clk_axi} {
            set levels [list top [clock_arrivals $clock $corner]]
            if {$clock eq "clk_core"} { lappend levels slices [slice_arrivals $clock $corner] }
            foreach {level arrivals} $levels {
                if {![dict size $arrivals]} continue
                set earlies [lmap {pin times} $arrivals { lindex $times 0 }]
                set lates [lmap {pin times} $arrivals { lindex $times 1 }]
                set mids [lmap {pin times} $arrivals { expr {[tcl::mathop::+ {*}$times] / 2} }]
                set mean [clock_mean $arrivals]
                dict set means $clock,$level $mean
                set line [format "%-6s %-9s %-10s %5d %8.1f %8.1f %8.1f %8.1f" $corner $clock $level \
                    [dict size $arrivals] [tcl::mathfunc::min {*}$earlies] $mean [tcl::mathfunc::max {*}$lates] \
                    [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]]
                puts $file $line
                puts "clock: $line"
            }
        }
        set line [format "%-6s clk_axi mean minus clk_core mean %.1f ps, slices' registers minus top's %.1f ps" $corner \
            [expr {[dict get $means clk_axi,top] - [dict get $means clk_core,top]}] \
            [expr {[dict get $means clk_core,slices] - [dict get $means clk_core,top]}]]
        puts $file $line
        puts "clock: $line"
    }
    close $file
}
