# Cut the core clock's period in half
s/-name clk_core -period 941 -waveform {0 470.5}/-name clk_core -period 470.5 -waveform {0 235.25}/
