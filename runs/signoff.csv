name,figure,value
rdo_core,bench_busy_window_end_ns,42363
rdo_core,bench_busy_window_start_ns,18464
rdo_core,bench_link_busy_pct,100
rdo_core,bench_regional_latency_ns,319.6
rdo_core,bench_regional_loaded_latency_ns,4169.4
rdo_core,cell_area_um2,928381
rdo_core,core_area_um2,3.67675e+06
rdo_core,die_area_um2,3.79169e+06
rdo_core,excepted_endpoints,20616
rdo_core,exceptions,25
rdo_core,hold_slack_ns,0.086367
rdo_core,max_delays_ns,8
rdo_core,multicycles,-1
rdo_core,period_ns,8.333
rdo_core,power_mw,58.9133
rdo_core,setup_slack_ns,0.269094
rdo_core,synth_cells,29178
rdo_core,timed_endpoints,70104
rdo_core,wire_length_um,3.68501e+06
