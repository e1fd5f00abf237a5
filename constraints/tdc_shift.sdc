set constraints_dir [file dirname [info script]]

# clocks, both at the tester's 100 MHz and in phase
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

source $constraints_dir/tdc_boundary.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# core interfaces, north and south, at 40% of the period
set core_inputs [get_ports {cpl_valid cpl_tag[*] cpl_data[*] cpl_last cpl_error rdreq_ready hwb_ready sreq_valid sreq_queue[*] desc_ready txd_valid txd_queue[*] txd_count[*]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

set core_outputs [get_ports {cpl_ready rdreq_valid rdreq_addr[*] rdreq_len[*] rdreq_tag[*] hwb_valid hwb_addr[*] hwb_queue[*] hwb_head[*] sreq_ready desc_valid desc_data[*] desc_queue[*] desc_index[*] desc_empty txd_ready}]
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# configuration interfaces, west
set config_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_in_last cfg_out_ready}]
set_input_delay {*}$cfg_outside -max 4000 $config_inputs
set_input_delay {*}$cfg_outside -min 0 $config_inputs

set config_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*] cfg_out_last}]
set_output_delay {*}$cfg_outside -max 4000 $config_outputs
set_output_delay {*}$cfg_outside -min 0 $config_outputs

# scan, east
# scan_en is left free here, so that its tree to every scan flop and clock gate is timed against
# these clocks with the scan ports' budget, and a change of it settles within a shift cycle.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 4000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# resets, mid-north and west
# A zero input delay gives each reset pin a clock, so the timer counts its synchronizer stages as constrained.
# The bound in tdc_exceptions.sdc then replaces that clock relation.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]

source $constraints_dir/tdc_exceptions.sdc
