name,figure,value
rop_slice,bench_depth_hit_cycles,3
rop_slice,bench_depth_hit_late_cycles,17
rop_slice,bench_throughput_pct,80
rop_slice,cell_area_um2,16930.4
rop_slice,core_area_um2,34292.2
rop_slice,die_area_um2,35943.8
rop_slice,excepted_endpoints,3576
rop_slice,exceptions,11
rop_slice,hold_slack_ns,0.006545
rop_slice,max_delays_ns,1
rop_slice,period_ns,1
rop_slice,power_mw,176.423
rop_slice,setup_slack_ns,0.019273
rop_slice,synth_cells,94834
rop_slice,timed_endpoints,98106
rop_slice,wire_length_um,857289
