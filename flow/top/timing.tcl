# Top level timing at the slow corner

estimate_parasitics -placement
set report_dir $out_dir/reports

# Return the location of a timing pin or port in microns
proc pin_location {pin} {
    set block [ord::get_db_block]
    set name [get_full_name $pin]
    set inst_name [get_full_name [get_property $pin instance]]
    if {[get_property $pin is_port]} {
        set box [[$block findBTerm $name] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    } else {
        set inst [$block findInst $inst_name]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Return slack, reach between start and end, start and end of a path
proc path_row {path} {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    lassign [pin_location $start_pin] x0 y0
    lassign [pin_location $end_pin] x1 y1
    list [get_property $path slack] [expr {abs($x1 - $x0) + abs($y1 - $y0)}] \
        [get_full_name $start_pin] [get_full_name $end_pin]
}

proc put_rows {file rows} {
    puts $file [format "%9s %9s  %-50s %-50s" slack_ps reach_um startpoint endpoint]
    foreach row $rows {
        puts $file [format "%9.1f %9.1f  %-50s %-50s" {*}$row]
    }
}

# Summarise setup and hold by clock
set summary [open $report_dir/place_summary.rpt w]
foreach clock {clk_core clk_axi} {
    set setup [lindex [find_timing_paths -path_delay max -to [get_clocks $clock] -sort_by_slack -group_path_count 1] 0]
    set hold [lindex [find_timing_paths -path_delay min -to [get_clocks $clock] -sort_by_slack -group_path_count 1] 0]
    set failing [llength [find_timing_paths -path_delay max -to [get_clocks $clock] -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
    puts $summary [format "%-9s setup %8.1f ps  hold %8.1f ps  failing endpoints %d" $clock \
        [get_property $setup slack] [get_property $hold slack] $failing]
}
puts $summary [format "wns %.1f ps" [worst_slack -max]]
puts $summary [format "tns %.1f ps" [total_negative_slack -max]]
puts $summary [format "hold %.1f ps" [worst_slack -min]]
close $summary

# List the worst paths overall
set rows [lmap path [find_timing_paths -path_delay max -group_path_count 60 -endpoint_path_count 1 -sort_by_slack] {
    path_row $path
}]
set file [open $report_dir/place_worst.rpt w]
put_rows $file [lrange [lsort -real -index 0 $rows] 0 59]
close $file
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew input_pins} \
    -digits 1 > $report_dir/place_worst_paths.rpt

# List the worst functional paths, without the scan ports and the slices' scan pins
set rows [lmap path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    set row [path_row $path]
    if {[regexp {scan_(in|out)} [lrange $row 2 3]]} continue
    set row
}]
set file [open $report_dir/place_worst_functional.rpt w]
put_rows $file [lrange [lsort -real -index 0 $rows] 0 39]
close $file

# Time every slice pin once and rank the paths by reach
# Each slice input is an endpoint of its own, and each output starts the paths through it.
set slice_rows {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == pme_slice" *]] {
    set name [get_full_name $pin]
    if {[string match */clk_core $name]} continue
    if {[get_property $pin direction] eq "input"} {
        set path [find_timing_paths -path_delay max -to $pin -sort_by_slack -group_path_count 1]
        set kind in
    } else {
        set path [find_timing_paths -path_delay max -through $pin -sort_by_slack -group_path_count 1]
        set kind out
    }
    if {[llength $path] == 0} continue
    lappend slice_rows [list $kind $name {*}[path_row [lindex $path 0]]]
}
set file [open $report_dir/place_slices.rpt w]
puts $file "Longest paths between the top and a slice, by reach"
put_rows $file [lmap row [lrange [lsort -real -decreasing -index 3 $slice_rows] 0 39] { lrange $row 2 end }]
puts $file "\nWorst paths between the top and a slice, by slack"
put_rows $file [lmap row [lrange [lsort -real -index 2 $slice_rows] 0 39] { lrange $row 2 end }]
set functional_rows [lsearch -all -inline -not -regexp -index 1 $slice_rows {/scan_(in|out)}]
foreach {title rows} [list "all pins" $slice_rows "functional pins, without scan" $functional_rows] {
    puts $file "\nEach slice, $title: worst slack and longest reach, into and out of it"
    puts $file [format "%-9s %-4s %9s %9s %9s  %-44s" slice way slack_ps reach_um at_reach worst_pin]
    foreach slice [lsort -unique [lmap row $rows { lindex [split [lindex $row 1] /] 0 }]] {
        foreach kind {in out} {
            set own [lsearch -all -inline -glob -index 1 [lsearch -all -inline -exact -index 0 $rows $kind] $slice/*]
            if {![llength $own]} continue
            set worst [lindex [lsort -real -index 2 $own] 0]
            set far [lindex [lsort -real -decreasing -index 3 $own] 0]
            puts $file [format "%-9s %-4s %9.1f %9.1f %9.1f  %-44s" $slice $kind [lindex $worst 2] \
                [lindex $far 3] [lindex $far 2] [lindex $worst 1]]
        }
    }
}
close $file
report_checks -path_delay max -to [get_pins -of_objects [get_cells -filter "ref_name == pme_slice" *] \
    -filter "direction == input"] -group_path_count 3 -fields {fanout capacitance slew input_pins} \
    -digits 1 > $report_dir/place_slice_paths.rpt

report_design_area
report_cell_usage > $report_dir/place_cells.rpt
foreach name {place_summary place_worst place_worst_functional place_slices} {
    puts [read [set file [open $report_dir/$name.rpt]]][close $file]
}
