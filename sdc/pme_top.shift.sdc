# Engine top, scan shift mode

# Tester clock
# The tester drives the same 10 ns clock into both clock ports.
create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
create_clock -name clk_axi -period 10000 -waveform {0 5000} [get_ports clk_axi]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Skew between the two clock ports, 25 ps more between the domains
set_clock_uncertainty -setup 325 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -setup 325 -from [get_clocks clk_axi] -to [get_clocks clk_core]
set_clock_uncertainty -hold 33 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -hold 33 -from [get_clocks clk_axi] -to [get_clocks clk_core]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Leave scan_en free
# This mode times the chains from scan_in to scan_out and scan_en to every scan flop and clock
# gate, which must settle between the last shift edge and the capture edge. The functional mode
# times the capture at speed.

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

# Core ports and scan ports, 40% of the period
set core_inputs [get_ports -filter "direction == input" {rst_core_n in_* out_* scan_en scan_in[*]}]
set core_outputs [get_ports -filter "direction == output" {in_* out_* scan_out[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Register port, 40% of the period
set axi_inputs [get_ports -filter "direction == input" {rst_axi_n axi_*}]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi -max 4000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 4000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
