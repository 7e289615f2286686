name,figure,value
mbx_slice,bench_stores_per_kcycle,4000
mbx_slice,bench_wake_latency_cycles,13
mbx_slice,cell_area_um2,3390.26
mbx_slice,core_area_um2,12737.4
mbx_slice,die_area_um2,12859.6
mbx_slice,excepted_endpoints,0
mbx_slice,exceptions,2
mbx_slice,hold_slack_ns,0.004968
mbx_slice,period_ns,1.25
mbx_slice,power_mw,32.8092
mbx_slice,setup_slack_ns,0.002292
mbx_slice,synth_cells,19480
mbx_slice,timed_endpoints,21850
mbx_slice,wire_length_um,160027
mbx_top,bench_stores_per_kcycle,4000
mbx_top,bench_wake_latency_cycles,13
mbx_top,cell_area_um2,6835.03
mbx_top,core_area_um2,159037
mbx_top,die_area_um2,159044
mbx_top,excepted_endpoints,208
mbx_top,exceptions,10
mbx_top,hold_slack_ns,0.007777
mbx_top,max_delays_ns,1.25
mbx_top,period_ns,1.25
mbx_top,power_mw,270.75
mbx_top,setup_slack_ns,0.008234
mbx_top,synth_cells,32858
mbx_top,timed_endpoints,39662
mbx_top,wire_length_um,731351
mbx_top_b0,bench_stores_per_kcycle,4000
mbx_top_b0,bench_wake_latency_cycles,13
mbx_top_b0,cell_area_um2,6741.88
mbx_top_b0,core_area_um2,151088
mbx_top_b0,die_area_um2,151092
mbx_top_b0,excepted_endpoints,208
mbx_top_b0,exceptions,10
mbx_top_b0,hold_slack_ns,0.008808
mbx_top_b0,max_delays_ns,1.25
mbx_top_b0,period_ns,1.25
mbx_top_b0,power_mw,270.603
mbx_top_b0,setup_slack_ns,0.006277
mbx_top_b0,synth_cells,32858
mbx_top_b0,timed_endpoints,39662
mbx_top_b0,wire_length_um,705640
