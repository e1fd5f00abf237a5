set constraints_dir [file dirname [info script]]

create_clock -name core_clk -period 1120 -waveform {0 560} [get_ports core_clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source $constraints_dir/tdc_boundary.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max 420 [get_ports cpl_valid]
set_input_delay {*}$core_outside -min 0 [get_ports cpl_valid]
set_output_delay {*}$core_outside -max 420 [get_ports cpl_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cpl_ready]
