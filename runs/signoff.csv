name,figure,value
qpc_slice,bench_conflict_stall_cycles,1
qpc_slice,bench_cycles,5599
qpc_slice,bench_hit_latency_cycles,7
qpc_slice,bench_lookups_gps,1.1905
qpc_slice,bench_ready_after_reset_cycles,134
qpc_slice,bench_workload_end_ns,2051.7
qpc_slice,bench_workload_start_ns,371.7
qpc_slice,bench_write_stream_gps,1.1905
qpc_slice,cell_area_um2,6163.4
qpc_slice,core_area_um2,15267.2
qpc_slice,die_area_um2,16187.3
qpc_slice,excepted_endpoints,0
qpc_slice,exceptions,1
qpc_slice,hold_slack_ns,-0.025391
qpc_slice,period_ns,0.84
qpc_slice,power_mw,115.334
qpc_slice,setup_slack_ns,-0.022108
qpc_slice,synth_cells,33019
qpc_slice,timed_endpoints,40532
qpc_slice,wire_length_um,467648
