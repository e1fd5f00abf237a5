create_clock -name core_clk -period 1120 -waveform {0 560} [get_ports core_clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# the boundary conditions of another folder
source [file dirname [info script]]/../handoff_sdc_block/tdc_boundary.sdc

set_propagated_clock [all_clocks]
set core_outside [list -clock core_clk -reference_pin [get_pins {capture_q/CLK}]]

set_input_delay {*}$core_outside -max 420 [get_ports cpl_valid]
set_input_delay {*}$core_outside -min 0 [get_ports cpl_valid]
set_output_delay {*}$core_outside -max 420 [get_ports cpl_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cpl_ready]
