name,figure,value
tdc,bench_beats_per_kcycle,1000
tdc,bench_cpl_latency_max,2
tdc,bench_desc_per_kcycle,1000
tdc,bench_sched_latency_max,5
tdc,cell_area_um2,18630.8
tdc,core_area_um2,53413.8
tdc,die_area_um2,54671.8
tdc,excepted_endpoints,820
tdc,exceptions,15
tdc,hold_slack_ns,0.005189
tdc,max_delays_ns,1.12
tdc,period_ns,1.12
tdc,power_mw,39.796
tdc,setup_slack_ns,0.043452
tdc,synth_cells,96539
tdc,timed_endpoints,136860
tdc,wire_length_um,1.27274e+06
