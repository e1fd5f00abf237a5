name,figure,value
tdc,bench_beats_per_kcycle,1000
tdc,bench_cpl_latency_max,2
tdc,bench_desc_per_kcycle,1000
tdc,bench_sched_latency_max,5
tdc,cell_area_um2,18717.1
tdc,core_area_um2,53413.8
tdc,die_area_um2,54671.8
tdc,excepted_endpoints,820
tdc,exceptions,16
tdc,hold_slack_ns,0.003876
tdc,max_delays_ns,1.12
tdc,period_ns,1.12
tdc,power_mw,62.9141
tdc,setup_slack_ns,0.061272
tdc,synth_cells,94348
tdc,timed_endpoints,109700
tdc,wire_length_um,1.24824e+06
