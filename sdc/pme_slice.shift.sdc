# Pattern slice, scan shift mode

# Tester clock
create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Propagate the clock once the tree is built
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

# Derate the SRAM by 10%, since it has only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk_core]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Every signal port, 40% of the period
set_input_delay {*}$core -max 4000 [all_inputs -no_clocks]
# Earliest inputs, as in the functional mode
set_input_delay {*}$core -min 40 [get_ports -filter "direction == input" {beat_* cfg_* match_credit rst_core_n}]
set_input_delay {*}$core -min 20 [get_ports -filter "direction == input" {scan_in*}]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
