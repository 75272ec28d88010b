name,figure,value
yvec_engine,bench_latency_cycles,45
yvec_engine,bench_vector_interval_cycles,32.25
yvec_engine,cell_area_um2,319850
yvec_engine,core_area_um2,762592
yvec_engine,die_area_um2,783792
yvec_engine,excepted_endpoints,0
yvec_engine,exceptions,2
yvec_engine,hold_slack_ns,0.056318
yvec_engine,period_ns,7.5
yvec_engine,power_mw,25.0044
yvec_engine,setup_slack_ns,0.718919
yvec_engine,synth_cells,16065
yvec_engine,timed_endpoints,14460
yvec_engine,wire_length_um,895413
yvec_top,bench_latency_cycles,45
yvec_top,bench_vector_interval_cycles,32.25
yvec_top,cell_area_um2,286530
yvec_top,core_area_um2,3.93008e+06
yvec_top,die_area_um2,3.93008e+06
yvec_top,excepted_endpoints,2176
yvec_top,exceptions,18
yvec_top,hold_slack_ns,0.093076
yvec_top,max_delays_ns,7.5
yvec_top,period_ns,7.5
yvec_top,power_mw,118.454
yvec_top,setup_slack_ns,0.922484
yvec_top,synth_cells,5330
yvec_top,timed_endpoints,11885
yvec_top,wire_length_um,1.81199e+06
