# Top abstract and the timing views' constraints

set_thread_count [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 4}]
set final_dir $::env(TOP_FINAL)
set views $::env(TOP_VIEWS)
file mkdir $views

# Drop the driving cells, which the timing model would count into every arc
# The input delays go as well. The model sets its own at every input and was the same without
# them, and the timing views must set delays at the inputs, which the constraints' helper refuses
# over a delay that counts from a reference pin.
set channel [open $::env(TOP_SDC)]
set sdc_lines [split [read $channel] "\n"]
close $channel
set view_sdc $views/pme_top.views.sdc
set out [open $view_sdc w]
set dropped 0
foreach line $sdc_lines {
    if {[regexp {^\s*(set_driving_cell|set_input_delay)\M} $line]} {
        if {[regexp {\\$} $line]} {
            error "views: a left-out line goes on to the next: $line"
        }
        incr dropped
    } else {
        puts $out $line
    }
}
close $out
puts "views: wrote $view_sdc, $dropped driving-cell and input delay lines left out"

# Load the final top and write its abstract
read_db $final_dir/pme_top.odb
write_abstract_lef -bloat_occupied_layers $views/pme_top.lef
puts "views: wrote $views/pme_top.lef"
