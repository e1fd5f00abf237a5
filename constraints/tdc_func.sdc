set constraints_dir [file dirname [info script]]

# clocks
create_clock -name core_clk -period 1120 -waveform {0 560} [get_ports core_clk]
set_clock_uncertainty -setup 34 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name cfg_clk -period 2000 -waveform {0 1000} [get_ports cfg_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# functional mode holds the scan muxes and the clock gates' test pins off
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/tdc_boundary.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# completion beats, north
set completion_inputs [get_ports {cpl_valid cpl_tag[*] cpl_data[*] cpl_last cpl_error}]
set_input_delay {*}$core_outside -max 420 $completion_inputs
set_input_delay {*}$core_outside -min 0 $completion_inputs
set_output_delay {*}$core_outside -max 420 [get_ports cpl_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cpl_ready]

# read requests, north
set read_outputs [get_ports {rdreq_valid rdreq_addr[*] rdreq_len[*] rdreq_tag[*]}]
set_output_delay {*}$core_outside -max 450 $read_outputs
set_output_delay {*}$core_outside -min 0 $read_outputs
set_input_delay {*}$core_outside -max 450 [get_ports rdreq_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rdreq_ready]

# head writeback, north
set writeback_outputs [get_ports {hwb_valid hwb_addr[*] hwb_queue[*] hwb_head[*]}]
set_output_delay {*}$core_outside -max 450 $writeback_outputs
set_output_delay {*}$core_outside -min 0 $writeback_outputs
set_input_delay {*}$core_outside -max 450 [get_ports hwb_ready]
set_input_delay {*}$core_outside -min 0 [get_ports hwb_ready]

# scheduler requests, south
set request_inputs [get_ports {sreq_valid sreq_queue[*]}]
set_input_delay {*}$core_outside -max 450 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 450 [get_ports sreq_ready]
set_output_delay {*}$core_outside -min 0 [get_ports sreq_ready]

# descriptor responses, south
set descriptor_outputs [get_ports {desc_valid desc_data[*] desc_queue[*] desc_index[*] desc_empty}]
set_output_delay {*}$core_outside -max 500 $descriptor_outputs
set_output_delay {*}$core_outside -min 0 $descriptor_outputs
set_input_delay {*}$core_outside -max 500 [get_ports desc_ready]
set_input_delay {*}$core_outside -min 0 [get_ports desc_ready]

# transmit-done, south
set done_inputs [get_ports {txd_valid txd_queue[*] txd_count[*]}]
set_input_delay {*}$core_outside -max 450 $done_inputs
set_input_delay {*}$core_outside -min 0 $done_inputs
set_output_delay {*}$core_outside -max 450 [get_ports txd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports txd_ready]

# configuration packets, west
set config_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_in_last}]
set_input_delay {*}$cfg_outside -max 1100 $config_inputs
set_input_delay {*}$cfg_outside -min 0 $config_inputs
set_output_delay {*}$cfg_outside -max 1100 [get_ports cfg_in_ready]
set_output_delay {*}$cfg_outside -min 0 [get_ports cfg_in_ready]

# status responses, west
set status_outputs [get_ports {cfg_out_valid cfg_out_data[*] cfg_out_last}]
set_output_delay {*}$cfg_outside -max 1000 $status_outputs
set_output_delay {*}$cfg_outside -min 0 $status_outputs
set_input_delay {*}$cfg_outside -max 1000 [get_ports cfg_out_ready]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_out_ready]

# scan, east, at 40% of the core period
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 448 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 448 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# resets, mid-north and west
# A zero input delay gives each reset pin a clock, so the timer counts its synchronizer stages as constrained.
# The bound in tdc_exceptions.sdc then replaces that clock relation.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]

source $constraints_dir/tdc_exceptions.sdc

# scan lockup latches, present once the chains are stitched
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups] > 0} {
  # With scan_en at 0 the flops after a lockup latch load D, so the latch's path to their SI pins carries no data.
  # It still joins the two clocks, so it is bounded like the FIFO crossings instead of timed to the capture edge.
  set_max_delay 1120 -ignore_clock_latency -from $scan_lockups
  # No hold relation exists on a path that carries no data in this mode.
  set_false_path -hold -from $scan_lockups
}
