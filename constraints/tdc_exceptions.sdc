# asynchronous resets
# Each reset pin feeds only the first stages of reset synchronizers, so its path is bounded instead of timed to a clock.
set_max_delay 1120 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizers resolve the reset edge, so no hold relation to either clock exists.
set_false_path -hold -from [get_ports core_rst_n]
# The configuration reset enters the same way as the core reset.
set_max_delay 1120 -ignore_clock_latency -from [get_ports cfg_rst_n]
# Its synchronizers resolve the edge too.
set_false_path -hold -from [get_ports cfg_rst_n]

# FIFO pointers between the clocks
set into_core_sync [get_pins {
  u_cfg_ingress.u_command_fifo.u_write_pointer_sync.first_q*/D
  u_cfg_ingress.u_response_fifo.u_read_pointer_sync.first_q*/D
}]
set into_cfg_sync [get_pins {
  u_cfg_ingress.u_response_fifo.u_write_pointer_sync.first_q*/D
  u_cfg_ingress.u_command_fifo.u_read_pointer_sync.first_q*/D
}]
# Gray pointers from the configuration side reach only two-flop synchronizers, so they are bounded to one core period.
set_max_delay 1120 -ignore_clock_latency -from [get_clocks cfg_clk] -to $into_core_sync
# The synchronizers resolve a late pointer bit, so no hold relation exists.
set_false_path -hold -from [get_clocks cfg_clk] -to $into_core_sync
# Gray pointers from the core side are bounded the same way.
set_max_delay 1120 -ignore_clock_latency -from [get_clocks core_clk] -to $into_cfg_sync
# Their synchronizers resolve a late bit too.
set_false_path -hold -from [get_clocks core_clk] -to $into_cfg_sync

# FIFO words read across the clocks
set command_words [get_pins {u_cfg_ingress.u_command_fifo.g_word*.storage_q*/CLK}]
set response_words [get_pins {u_cfg_ingress.u_response_fifo.g_word*.storage_q*/CLK}]
# A command word is written two core cycles before the synchronized write pointer lets the core read it, so one core period bounds it.
set_max_delay 1120 -ignore_clock_latency -from $command_words -to [get_clocks core_clk]
# The word is held until its entry is freed, so no hold relation exists.
set_false_path -hold -from $command_words -to [get_clocks core_clk]
# A response word waits for the synchronized pointer in the configuration domain in the same way.
set_max_delay 1120 -ignore_clock_latency -from $response_words -to [get_clocks cfg_clk]
# It is held until its entry is freed, so no hold relation exists.
set_false_path -hold -from $response_words -to [get_clocks cfg_clk]
