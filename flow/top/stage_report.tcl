# Stage summary

# Write setup at the slow corner, hold at the fast one, cells and the SLVT share
set summary [open $out_dir/reports/${stage}_summary.rpt w]
foreach corner $top_corners {
    foreach clock {clk_core clk_axi} {
        set setup [lindex [find_timing_paths -path_delay max -to [get_clocks $clock] -scene $corner -sort_by_slack -group_path_count 1] 0]
        set hold [lindex [find_timing_paths -path_delay min -to [get_clocks $clock] -scene $corner -sort_by_slack -group_path_count 1] 0]
        set failing [llength [find_timing_paths -path_delay max -to [get_clocks $clock] -scene $corner \
            -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
        puts $summary [format "%-6s %-9s setup %8.1f ps  hold %8.1f ps  failing setup ends %d" $corner $clock \
            [get_property $setup slack] [get_property $hold slack] $failing]
    }
}
puts $summary [format "wns %.1f ps" [worst_slack -max]]
puts $summary [format "tns %.1f ps" [total_negative_slack -max]]
puts $summary [format "hold %.1f ps" [worst_slack -min]]
set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $summary [format "cells %d, area %.1f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]
close $summary
puts [read [set file [open $out_dir/reports/${stage}_summary.rpt]]][close $file]
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 \
    > $out_dir/reports/${stage}_setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 1 \
    > $out_dir/reports/${stage}_hold_paths.rpt
