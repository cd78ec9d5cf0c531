# Pattern slice, functional mode

# Core clock
create_clock -name clk_core -period 941 -waveform {0 470.5} [get_ports clk_core]
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Propagate the clock once the tree is built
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

# Every signal port
# A path between the top and a slice has one cycle from flop to flop, of which the slice takes at
# most 150 ps between its pin and its flop. The setup uncertainty belongs to the whole path and
# is charged here as well, so the outside gets 941 - 28.3 - 150 = 762.7 ps at every pin.
set_input_delay {*}$core -max 762.7 [all_inputs -no_clocks]

# Earliest inputs
# Every functional input comes from a register of the top through the top's broadcast tree or
# channel wire, and on pnr-top-09 the earliest reached a slice pin 66.5 ps after the slice's mean
# register clock at FF (flat timing, u_slice0 cfg_valid). Every scan input passes at least two of
# the top's repeaters, and a register's clock-to-output at FF is above 20 ps. The top's timing
# holds each slice pin to these bounds through the views' hold arcs.
set_input_delay {*}$core -min 40 [get_ports -filter "direction == input" {beat_* cfg_* match_credit rst_core_n}]
set_input_delay {*}$core -min 20 [get_ports -filter "direction == input" {scan_in*}]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_output_delay {*}$core -max 762.7 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Scan inputs hold no setup check in this mode
# With scan_en held at 0 every scan flop takes its functional input, so no scan input reaches a
# register's output. The slice's equivalence check proves it: it holds scan_en at 0 and matches
# the netlist against an RTL that never reads scan_in. The inputs' setup is timed in the shift
# mode and their hold stays timed here.
set_false_path -setup -from [get_ports {scan_in[*]}]
