name,figure,value
rop_slice,bench_blend_throughput_pct,99.9
rop_slice,bench_held_cycles,0
rop_slice,bench_opaque_throughput_pct,100
rop_slice,bench_single_fragment_stall_cycles,0
rop_slice,bench_window_end_ns,5675
rop_slice,bench_window_start_ns,2021
rop_slice,cell_area_um2,14406.2
rop_slice,core_area_um2,35149.5
rop_slice,die_area_um2,35580.4
rop_slice,excepted_endpoints,466
rop_slice,exceptions,14
rop_slice,hold_slack_ns,0.002912
rop_slice,max_delays_ns,1
rop_slice,period_ns,1
rop_slice,power_mw,59.6736
rop_slice,setup_slack_ns,-0.263206
rop_slice,synth_cells,87112
rop_slice,timed_endpoints,51669
rop_slice,wire_length_um,1.21061e+06
