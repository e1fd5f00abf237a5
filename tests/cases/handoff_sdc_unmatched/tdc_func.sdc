create_clock -name core_clk -period 1120 -waveform {0 560} [get_ports core_clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

set_propagated_clock [all_clocks]
set core_outside [list -clock core_clk -reference_pin [get_pins {capture_q/CLK}]]

# one name of two is misspelt
set_input_delay {*}$core_outside -max 420 [get_ports {cpl_valid cpl_vaild}]
set_input_delay {*}$core_outside -min 0 [get_ports cpl_valid]
set_output_delay {*}$core_outside -max 420 [get_ports cpl_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cpl_ready]
# no such pin at all
set_false_path -hold -from [get_pins {launch_q/CK}]
