name,figure,value
yvec_engine,bench_latency_cycles,45
yvec_engine,bench_vector_interval_cycles,32.25
yvec_engine,cell_area_um2,316119
yvec_engine,core_area_um2,762592
yvec_engine,die_area_um2,783792
yvec_engine,excepted_endpoints,0
yvec_engine,exceptions,2
yvec_engine,hold_slack_ns,0.04486
yvec_engine,period_ns,7.5
yvec_engine,power_mw,24.5994
yvec_engine,setup_slack_ns,0.723893
yvec_engine,synth_cells,16067
yvec_engine,timed_endpoints,14460
yvec_engine,wire_length_um,818781
yvec_top,bench_latency_cycles,45
yvec_top,bench_vector_interval_cycles,32.25
yvec_top,cell_area_um2,290776
yvec_top,core_area_um2,3.93008e+06
yvec_top,die_area_um2,3.93008e+06
yvec_top,excepted_endpoints,2172
yvec_top,exceptions,18
yvec_top,hold_slack_ns,0.082919
yvec_top,max_delays_ns,7.5
yvec_top,period_ns,7.5
yvec_top,power_mw,116.786
yvec_top,setup_slack_ns,0.935375
yvec_top,synth_cells,5487
yvec_top,timed_endpoints,11883
yvec_top,wire_length_um,1.80652e+06
