name,figure,value
msc_slice,bench_fill_rsp_cycles,8
msc_slice,bench_hit_cmd_cycles,6
msc_slice,bench_hit_gbps,76.7
msc_slice,bench_mbist_cycles,5160
msc_slice,cell_area_um2,5099.68
msc_slice,core_area_um2,16135.2
msc_slice,die_area_um2,16414.5
msc_slice,excepted_endpoints,18
msc_slice,exceptions,4
msc_slice,hold_slack_ns,0.006873
msc_slice,max_delays_ns,0.833
msc_slice,period_ns,0.833
msc_slice,power_mw,61.5004
msc_slice,setup_slack_ns,0.026724
msc_slice,synth_cells,30124
msc_slice,timed_endpoints,42282
msc_slice,wire_length_um,302680
