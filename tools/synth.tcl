# Synthesis of one level

# Read a setting of tools/synth.mk
proc setting {name} {
    if {![info exists ::env($name)]} { error "synth.tcl: $name is not set" }
    return $::env($name)
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set_thread_count [setting SYNTH_THREADS]
puts "synth: $top into $out"

# Read the libraries, macros last
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
read_lef {*}[setting SYNTH_LEFS]
set_dont_use -quiet [setting SYNTH_DONT_USE]

# Price the leakier threshold, which sets the SLVT share
set figures [setting SYNTH_FIGURES]
if {$figures ne ""} {
    set_layout_estimate -figures $figures
}

# Keep every register of the RTL, in its own polarity
# The sign-off's RTL check pairs registers by name and cannot follow registers that synthesis
# joins, inverts or drops as constant from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set_reset_inputs [setting SYNTH_RESETS]
set options [list -top $top]
foreach folder [setting SYNTH_INCLUDE] { lappend options -include $folder }
foreach parameter [setting SYNTH_PARAMETERS] { lappend options -parameter $parameter }
foreach module [setting SYNTH_BLACKBOX] { lappend options -blackbox $module }
read_rtl {*}$options [setting SYNTH_FILES]

# Read the constraints
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# Time the ports from the registers' clock pins, as the sign-off does
# Port budgets count from the mean clock arrival at the registers. Without a latency the estimate
# would count them from the clock port and charge every output with the whole clock tree.
set_clock_latency 0 [all_clocks]

# Build
puts "synth: building"
synthesize -effort [setting SYNTH_EFFORT] -stages $out/stages -removed $out/reports/removed.txt

# Report
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/checks.txt
report_cell_usage > $out/reports/cells.txt
report_self_check > $out/reports/self_check.txt
write_register_record $out/reports/registers.tsv

# Write the netlist
set netlist [setting SYNTH_NETLIST]
write_netlist $netlist
puts "synth: wrote $netlist"
