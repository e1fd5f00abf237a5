create_clock -name core_clk -period 1120 -waveform {0 560} [get_ports core_clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set_load 4 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

set_input_delay -clock core_clk -max 420 [get_ports cpl_valid]
set_input_delay -clock core_clk -min 0 [get_ports cpl_valid]
set_output_delay -clock core_clk -max 420 [get_ports cpl_ready]
set_output_delay -clock core_clk -min 0 [get_ports cpl_ready]
