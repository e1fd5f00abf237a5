kind = "block"
kit = "asap7"

# ceiling on synthesized cells, twice the estimate of about 118,000 at 128 queues
cells = 236000

[limits]
ir_drop_pct = 2.0
# cells is the ceiling itself, not a planned size with an allowance
size_ratio = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR analysis adds these to each macro instance
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.5

# bound on the clock-domain crossings and the asynchronous resets
[timing]
max_delay_ns = 1.12

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.12
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# drivers and loads at every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# port budgets by interface, functional mode
[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["rdreq_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["hwb_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["sreq_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["txd_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["cfg_in_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["cfg_out_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan ports in both modes, every port in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# throughput and fixed latencies, from the bench's FIGURE lines
[[goal]]
figure = "bench_desc_per_kcycle"
min = 1000

[[goal]]
figure = "bench_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_sched_latency_max"
max = 6

[[goal]]
figure = "bench_cpl_latency_max"
max = 4

# outline at RTL freeze: 4:1 strip, 497.88 x 124.47 um = 61,971 um2, cells and macros at 50% starting utilization
[[goal]]
figure = "die_area_um2"
max = 62000
