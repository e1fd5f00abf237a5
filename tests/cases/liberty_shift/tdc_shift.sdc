create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

set_load 4 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

set_input_delay -clock core_clk -max 4000 [get_ports {scan_en scan_in}]
set_input_delay -clock core_clk -min 0 [get_ports {scan_en scan_in}]
set_output_delay -clock core_clk -max 4000 [get_ports scan_out]
set_output_delay -clock core_clk -min 0 [get_ports scan_out]
