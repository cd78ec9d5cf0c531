# Engine top, functional mode

# Core clock
create_clock -name clk_core -period 941 -waveform {0 470.5} [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Register port clock
# clk_axi is clk_core divided by two at the source with aligned rising edges, so it is a clock of
# its own on its port, timed together with clk_core.
create_clock -name clk_axi -period 1882 -waveform {0 941} [get_ports clk_axi]
set_clock_uncertainty -setup 56.5 [get_clocks clk_axi]
set_clock_uncertainty -hold 8 [get_clocks clk_axi]

# Skew between the two clock ports
# The chip may deliver the two port clocks up to 25 ps apart (the interface, section Clock skew
# between the ports), so every path between the domains carries 25 ps more in both checks.
set_clock_uncertainty -setup 81.5 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -setup 53.3 -from [get_clocks clk_axi] -to [get_clocks clk_core]
set_clock_uncertainty -hold 33 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -hold 33 -from [get_clocks clk_axi] -to [get_clocks clk_core]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift off. Shift paths are timed in the shift mode, and the capture that follows a
# shift is the functional path timed here.
set_case_analysis 0 [get_ports scan_en]

# Derate cells and wires
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_axi}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]

# Payload input
set_input_delay {*}$core -max 420 [get_ports -filter "direction == input" in_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" in_*]
set_output_delay {*}$core -max 420 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Record output
set_input_delay {*}$core -max 380 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max 380 [get_ports -filter "direction == output" out_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" out_*]

# Register port
set_input_delay {*}$axi -max 940 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$axi -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$axi -max 940 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$axi -min 0 [get_ports -filter "direction == output" axi_*]

# Resets, 40% of their own clock
set_input_delay {*}$core -max 376.4 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$axi -max 752.8 [get_ports rst_axi_n]
set_input_delay {*}$axi -min 0 [get_ports rst_axi_n]

# Scan ports, 40% of the core clock
# Chain 71 holds the clk_axi flops, whose edges fall on clk_core edges, so every scan port is
# timed against clk_core.
set_input_delay {*}$core -max 376.4 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 376.4 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Scan inputs hold no setup check in this mode
# With scan_en held at 0 every scan flop takes its functional input, so no scan input reaches a
# register's output. The equivalence checks of both levels prove it: each holds scan_en at 0 and
# matches the netlist against an RTL that never reads scan_in (the slices leave it unread, and the
# top wires it to the slices and to its own chains, which layout adds). These inputs' setup is
# timed in the shift mode and their hold stays timed here.
set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_clocks clk_core]

# Scan input of the clk_axi chain
# Its paths cross into clk_axi, and a crossing keeps a bound, so the false path above stops at
# clk_core and these take one clk_axi period from the port instead. The bound is loose on
# purpose, because the input is never read in this mode (see above).
set_max_delay 1882 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks clk_axi]
