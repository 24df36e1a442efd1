name,figure,value
fec_decoder,bench_bcc_cycles_per_kbit,485
fec_decoder,bench_cycles,7471
fec_decoder,bench_ldpc_interval_cycles,866
fec_decoder,bench_ldpc_latency_cycles,1212
fec_decoder,bench_workload_end_ns,7310
fec_decoder,bench_workload_start_ns,126
fec_decoder,cell_area_um2,19485.1
fec_decoder,core_area_um2,48074.8
fec_decoder,die_area_um2,49053
fec_decoder,excepted_endpoints,421
fec_decoder,exceptions,22
fec_decoder,hold_slack_ns,0.00708
fec_decoder,max_delays_ns,1
fec_decoder,period_ns,1
fec_decoder,power_mw,244.155
fec_decoder,setup_slack_ns,0.042735
fec_decoder,synth_cells,96909
fec_decoder,timed_endpoints,123419
fec_decoder,wire_length_um,989869
fec_decoder_eco,bench_bcc_cycles_per_kbit,485
fec_decoder_eco,bench_cycles,7506
fec_decoder_eco,bench_ldpc_interval_cycles,866
fec_decoder_eco,bench_ldpc_latency_cycles,1212
fec_decoder_eco,bench_workload_end_ns,7325
fec_decoder_eco,bench_workload_start_ns,141
fec_decoder_eco,cell_area_um2,19485.1
fec_decoder_eco,core_area_um2,48074.8
fec_decoder_eco,die_area_um2,49053
fec_decoder_eco,excepted_endpoints,434
fec_decoder_eco,exceptions,22
fec_decoder_eco,hold_slack_ns,0.007265
fec_decoder_eco,max_delays_ns,1
fec_decoder_eco,period_ns,1
fec_decoder_eco,power_mw,244.048
fec_decoder_eco,setup_slack_ns,0.042735
fec_decoder_eco,synth_cells,97783
fec_decoder_eco,timed_endpoints,123437
fec_decoder_eco,wire_length_um,991517
fec_decoder_fast,bench_bcc_cycles_per_kbit,485
fec_decoder_fast,bench_cycles,7539
fec_decoder_fast,bench_ldpc_interval_cycles,866
fec_decoder_fast,bench_ldpc_latency_cycles,1212
fec_decoder_fast,bench_workload_end_ns,6679
fec_decoder_fast,bench_workload_start_ns,141
fec_decoder_fast,cell_area_um2,19953.1
fec_decoder_fast,core_area_um2,48074.8
fec_decoder_fast,die_area_um2,49053
fec_decoder_fast,excepted_endpoints,434
fec_decoder_fast,exceptions,22
fec_decoder_fast,hold_slack_ns,0.006377
fec_decoder_fast,max_delays_ns,0.909
fec_decoder_fast,period_ns,0.909
fec_decoder_fast,power_mw,193.037
fec_decoder_fast,setup_slack_ns,0.012096
fec_decoder_fast,synth_cells,98132
fec_decoder_fast,timed_endpoints,123551
fec_decoder_fast,wire_length_um,987716
fec_decoder_gated,bench_bcc_cycles_per_kbit,485
fec_decoder_gated,bench_cycles,7506
fec_decoder_gated,bench_ldpc_interval_cycles,866
fec_decoder_gated,bench_ldpc_latency_cycles,1212
fec_decoder_gated,bench_workload_end_ns,7325
fec_decoder_gated,bench_workload_start_ns,141
fec_decoder_gated,cell_area_um2,19953.1
fec_decoder_gated,core_area_um2,48074.8
fec_decoder_gated,die_area_um2,49053
fec_decoder_gated,excepted_endpoints,434
fec_decoder_gated,exceptions,22
fec_decoder_gated,hold_slack_ns,0.006377
fec_decoder_gated,max_delays_ns,1
fec_decoder_gated,period_ns,1
fec_decoder_gated,power_mw,176.193
fec_decoder_gated,setup_slack_ns,0.103096
fec_decoder_gated,synth_cells,98132
fec_decoder_gated,timed_endpoints,123551
fec_decoder_gated,wire_length_um,987716
