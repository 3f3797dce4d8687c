name,figure,value
manus_ra,bench_cycles,9434
manus_ra,bench_ingress_stall_cycles,61
manus_ra,bench_notice_edge_notice_slices,16
manus_ra,bench_notice_edge_stall_cycles,16
manus_ra,bench_notice_slices,63
manus_ra,bench_pool_reads_aimed,81
manus_ra,bench_pool_reads_in_die,183
manus_ra,bench_queue_full_stalls,61
manus_ra,bench_shift_end_ns,44730
manus_ra,bench_shift_start_ns,4730
manus_ra,bench_spare_burst_notice_slices,45
manus_ra,bench_spare_burst_stall_cycles,45
manus_ra,bench_verdict_latency_block_1300,265
manus_ra,bench_verdict_latency_block_1302,265
manus_ra,bench_verdict_latency_block_1401,268
manus_ra,bench_verdict_latency_cycles,265
manus_ra,bench_workload_end_ns,88211
manus_ra,bench_workload_start_ns,9588
manus_ra,cell_area_um2,802758
manus_ra,core_area_um2,2.92952e+06
manus_ra,die_area_um2,3.0276e+06
manus_ra,die_aspect_ratio,4
manus_ra,excepted_endpoints,23148
manus_ra,exceptions,22
manus_ra,hold_slack_ns,0.067945
manus_ra,ingress_stalls_beyond_notices,-2
manus_ra,max_delays_ns,34.333
manus_ra,period_ns,8.333
manus_ra,power_mw,48.3834
manus_ra,setup_slack_ns,0.132967
manus_ra,synth_cells,26470
manus_ra,timed_endpoints,55817
manus_ra,wire_length_um,2.66022e+06
