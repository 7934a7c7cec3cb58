name,figure,value
rdo_core,bench_busy_window_end_ns,42363
rdo_core,bench_busy_window_start_ns,18464
rdo_core,bench_link_busy_pct,100
rdo_core,bench_regional_latency_ns,319.6
rdo_core,bench_regional_loaded_latency_ns,4169.4
rdo_core,cell_area_um2,1.06594e+06
rdo_core,core_area_um2,3.67675e+06
rdo_core,die_area_um2,3.79169e+06
rdo_core,excepted_endpoints,19930
rdo_core,exceptions,25
rdo_core,hold_slack_ns,0.144615
rdo_core,max_delays_ns,8
rdo_core,multicycles,-1
rdo_core,period_ns,8.333
rdo_core,power_mw,92.2953
rdo_core,setup_slack_ns,0.265119
rdo_core,synth_cells,43202
rdo_core,timed_endpoints,69089
rdo_core,wire_length_um,3.72584e+06
rdo_core-eco,bench_busy_window_end_ns,42363
rdo_core-eco,bench_busy_window_start_ns,18464
rdo_core-eco,bench_link_busy_pct,100
rdo_core-eco,bench_regional_latency_ns,319.6
rdo_core-eco,bench_regional_loaded_latency_ns,4169.4
rdo_core-eco,cell_area_um2,1.06594e+06
rdo_core-eco,core_area_um2,3.67675e+06
rdo_core-eco,die_area_um2,3.79169e+06
rdo_core-eco,excepted_endpoints,19930
rdo_core-eco,exceptions,25
rdo_core-eco,hold_slack_ns,0.144614
rdo_core-eco,max_delays_ns,8
rdo_core-eco,multicycles,-1
rdo_core-eco,period_ns,8.333
rdo_core-eco,power_mw,92.2967
rdo_core-eco,setup_slack_ns,0.265119
rdo_core-eco,synth_cells,43077
rdo_core-eco,timed_endpoints,69089
rdo_core-eco,wire_length_um,3.73038e+06
