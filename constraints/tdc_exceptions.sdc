# asynchronous resets
# Each reset pin feeds only the first stages of reset synchronizers, so its path is bounded instead of timed to a clock.
set_max_delay 1120 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizers resolve the reset edge, so no hold relation to either clock exists.
set_false_path -hold -from [get_ports core_rst_n]
# The configuration reset enters the same way as the core reset.
set_max_delay 1120 -ignore_clock_latency -from [get_ports cfg_rst_n]
# Its synchronizers resolve the edge too.
set_false_path -hold -from [get_ports cfg_rst_n]
