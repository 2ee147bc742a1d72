name,figure,value
ldm_slice,bench_cycles,3960
ldm_slice,bench_latency_cycles,10
ldm_slice,bench_reply_interval_cycles,2
ldm_slice,bench_sustained_end_ns,31276.2
ldm_slice,bench_sustained_start_ns,4555
ldm_slice,cell_area_um2,382838
ldm_slice,core_area_um2,1.82627e+06
ldm_slice,die_area_um2,1.8626e+06
ldm_slice,excepted_endpoints,0
ldm_slice,exceptions,3
ldm_slice,hold_slack_ns,0.025673
ldm_slice,period_ns,8.57
ldm_slice,power_mw,12.518
ldm_slice,setup_slack_ns,0.549647
ldm_slice,synth_cells,11920
ldm_slice,timed_endpoints,20434
ldm_slice,wire_length_um,1.30569e+06
ldm_top,bench_cycles,3960
ldm_top,bench_latency_cycles,10
ldm_top,bench_reply_interval_cycles,2
ldm_top,bench_sustained_end_ns,31276.2
ldm_top,bench_sustained_start_ns,4555
ldm_top,cell_area_um2,305097
ldm_top,core_area_um2,9.63874e+06
ldm_top,die_area_um2,9.78309e+06
ldm_top,excepted_endpoints,0
ldm_top,exceptions,3
ldm_top,hold_slack_ns,0.048414
ldm_top,period_ns,8.57
ldm_top,power_mw,84.9044
ldm_top,setup_slack_ns,0.431688
ldm_top,synth_cells,10776
ldm_top,timed_endpoints,14972
ldm_top,wire_length_um,2.81891e+06
