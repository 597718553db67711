name,figure,value
qpc_slice,bench_conflict_stall_cycles,1
qpc_slice,bench_cycles,5623
qpc_slice,bench_hit_latency_cycles,7
qpc_slice,bench_lookups_gps,1.1905
qpc_slice,bench_ready_after_reset_cycles,134
qpc_slice,bench_workload_end_ns,2051.7
qpc_slice,bench_workload_start_ns,371.7
qpc_slice,bench_write_stream_gps,1.1905
qpc_slice,cell_area_um2,6065.18
qpc_slice,core_area_um2,15146.9
qpc_slice,die_area_um2,16061.3
qpc_slice,excepted_endpoints,0
qpc_slice,exceptions,1
qpc_slice,hold_slack_ns,0.000684
qpc_slice,period_ns,0.84
qpc_slice,power_mw,115.027
qpc_slice,setup_slack_ns,-0.000825
qpc_slice,synth_cells,31374
qpc_slice,timed_endpoints,40406
qpc_slice,wire_length_um,460668
