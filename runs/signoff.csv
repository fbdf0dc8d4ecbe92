name,figure,value
msc_slice,bench_fill_rsp_cycles,9
msc_slice,bench_hit_cmd_cycles,7
msc_slice,bench_hit_gbps,76.72
msc_slice,bench_mbist_cycles,5160
msc_slice,cell_area_um2,5213.84
msc_slice,core_area_um2,16127.2
msc_slice,die_area_um2,16406.4
msc_slice,excepted_endpoints,18
msc_slice,exceptions,4
msc_slice,hold_slack_ns,0.007647
msc_slice,max_delays_ns,0.833
msc_slice,period_ns,0.833
msc_slice,power_mw,60.0233
msc_slice,setup_slack_ns,0.017726
msc_slice,synth_cells,30521
msc_slice,timed_endpoints,42456
msc_slice,wire_length_um,305843
msc_top,bench_fill_rsp_cycles,9
msc_top,bench_hit_cmd_cycles,7
msc_top,bench_hit_gbps,76.72
msc_top,bench_mbist_cycles,5160
msc_top,cell_area_um2,8329.83
msc_top,core_area_um2,225942
msc_top,die_area_um2,229514
msc_top,excepted_endpoints,10080
msc_top,exceptions,23
msc_top,hold_slack_ns,0.000255
msc_top,max_delays_ns,24.037
msc_top,period_ns,0.833
msc_top,power_mw,515.189
msc_top,setup_slack_ns,-0.001277
msc_top,synth_cells,25347
msc_top,timed_endpoints,76407
msc_top,wire_length_um,2.31792e+06
