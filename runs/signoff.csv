name,figure,value
tdc,bench_beats_per_kcycle,1000
tdc,bench_cpl_latency_max,2
tdc,bench_desc_per_kcycle,1000
tdc,bench_sched_latency_max,5
tdc,cell_area_um2,18531.6
tdc,core_area_um2,53413.8
tdc,die_area_um2,54671.8
tdc,excepted_endpoints,820
tdc,exceptions,15
tdc,hold_slack_ns,0.004717
tdc,max_delays_ns,1.12
tdc,period_ns,1.12
tdc,power_mw,39.6614
tdc,setup_slack_ns,0.048423
tdc,synth_cells,96630
tdc,timed_endpoints,136860
tdc,wire_length_um,1.27263e+06
tdc_q128,bench_beats_per_kcycle,1000
tdc_q128,bench_cpl_latency_max,2
tdc_q128,bench_desc_per_kcycle,1000
tdc_q128,bench_sched_latency_max,5
tdc_q128,cell_area_um2,22651.2
tdc_q128,core_area_um2,60631.5
tdc_q128,die_area_um2,61971.1
tdc_q128,excepted_endpoints,820
tdc_q128,exceptions,15
tdc_q128,hold_slack_ns,0.00469
tdc_q128,max_delays_ns,1.12
tdc_q128,period_ns,1.12
tdc_q128,power_mw,41.0654
tdc_q128,setup_slack_ns,0.032902
tdc_q128,synth_cells,117549
tdc_q128,timed_endpoints,165368
tdc_q128,wire_length_um,1.6712e+06
