name,figure,value
rop_slice,bench_blend_throughput_pct,100
rop_slice,bench_held_cycles,0
rop_slice,bench_opaque_throughput_pct,100
rop_slice,bench_window_end_ns,9460
rop_slice,bench_window_start_ns,2176
rop_slice,cell_area_um2,12038.6
rop_slice,core_area_um2,31254.9
rop_slice,die_area_um2,31661.3
rop_slice,excepted_endpoints,466
rop_slice,exceptions,14
rop_slice,hold_slack_ns,-0.148291
rop_slice,max_delays_ns,1
rop_slice,period_ns,1
rop_slice,power_mw,50.6516
rop_slice,setup_slack_ns,-0.348898
rop_slice,synth_cells,71337
rop_slice,timed_endpoints,49446
rop_slice,wire_length_um,1.04049e+06
