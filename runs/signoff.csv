name,figure,value
ldm_slice,bench_cycles,3960
ldm_slice,bench_latency_cycles,10
ldm_slice,bench_reply_interval_cycles,2
ldm_slice,bench_sustained_end_ns,31276.2
ldm_slice,bench_sustained_start_ns,4555
ldm_slice,cell_area_um2,370150
ldm_slice,core_area_um2,1.82627e+06
ldm_slice,die_area_um2,1.8626e+06
ldm_slice,excepted_endpoints,0
ldm_slice,exceptions,2
ldm_slice,hold_slack_ns,0.015683
ldm_slice,period_ns,8.57
ldm_slice,power_mw,11.9431
ldm_slice,setup_slack_ns,0.2867
ldm_slice,synth_cells,11920
ldm_slice,timed_endpoints,20449
ldm_slice,wire_length_um,1.27282e+06
