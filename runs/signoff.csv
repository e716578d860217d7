name,figure,value
wga_tile,bench_chunk_latency_cycles,22
wga_tile,bench_record_cycles,4
wga_tile,cell_area_um2,1755.18
wga_tile,core_area_um2,2496.5
wga_tile,die_area_um2,2607.95
wga_tile,excepted_endpoints,2387
wga_tile,exceptions,3
wga_tile,hold_slack_ns,0.010766
wga_tile,period_ns,0.714
wga_tile,power_mw,6.44424
wga_tile,setup_slack_ns,0.058
wga_tile,synth_cells,9404
wga_tile,timed_endpoints,9942
wga_tile,wire_length_um,44653.4
wga_tile_1g6,bench_chunk_latency_cycles,22
wga_tile_1g6,bench_record_cycles,4
wga_tile_1g6,cell_area_um2,1760.59
wga_tile_1g6,core_area_um2,2496.5
wga_tile_1g6,die_area_um2,2607.95
wga_tile_1g6,excepted_endpoints,2387
wga_tile_1g6,exceptions,3
wga_tile_1g6,hold_slack_ns,0.008921
wga_tile_1g6,period_ns,0.625
wga_tile_1g6,power_mw,6.83656
wga_tile_1g6,setup_slack_ns,0.025508
wga_tile_1g6,synth_cells,9393
wga_tile_1g6,timed_endpoints,9942
wga_tile_1g6,wire_length_um,45084.3
wga_tile_1g6_r13,bench_chunk_latency_cycles,22
wga_tile_1g6_r13,bench_record_cycles,4
wga_tile_1g6_r13,cell_area_um2,1780.26
wga_tile_1g6_r13,core_area_um2,2496.5
wga_tile_1g6_r13,die_area_um2,2607.95
wga_tile_1g6_r13,excepted_endpoints,2387
wga_tile_1g6_r13,exceptions,3
wga_tile_1g6_r13,hold_slack_ns,0.008251
wga_tile_1g6_r13,period_ns,0.625
wga_tile_1g6_r13,power_mw,9.07274
wga_tile_1g6_r13,setup_slack_ns,0.018456
wga_tile_1g6_r13,synth_cells,9393
wga_tile_1g6_r13,timed_endpoints,9942
wga_tile_1g6_r13,wire_length_um,46677.2
wga_tile_1g6_r14,bench_chunk_latency_cycles,22
wga_tile_1g6_r14,bench_record_cycles,4
wga_tile_1g6_r14,cell_area_um2,1780.58
wga_tile_1g6_r14,core_area_um2,2496.5
wga_tile_1g6_r14,die_area_um2,2607.95
wga_tile_1g6_r14,excepted_endpoints,2387
wga_tile_1g6_r14,exceptions,3
wga_tile_1g6_r14,hold_slack_ns,0.006619
wga_tile_1g6_r14,period_ns,0.625
wga_tile_1g6_r14,power_mw,9.10756
wga_tile_1g6_r14,setup_slack_ns,0.019367
wga_tile_1g6_r14,synth_cells,9393
wga_tile_1g6_r14,timed_endpoints,9942
wga_tile_1g6_r14,wire_length_um,46619.8
wga_tile_r13,bench_chunk_latency_cycles,22
wga_tile_r13,bench_record_cycles,4
wga_tile_r13,cell_area_um2,1753.7
wga_tile_r13,core_area_um2,2496.5
wga_tile_r13,die_area_um2,2607.95
wga_tile_r13,excepted_endpoints,2387
wga_tile_r13,exceptions,3
wga_tile_r13,hold_slack_ns,0.010136
wga_tile_r13,period_ns,0.714
wga_tile_r13,power_mw,8.00048
wga_tile_r13,setup_slack_ns,0.039124
wga_tile_r13,synth_cells,9404
wga_tile_r13,timed_endpoints,9942
wga_tile_r13,wire_length_um,44987.9
wga_tile_r14,bench_chunk_latency_cycles,22
wga_tile_r14,bench_record_cycles,4
wga_tile_r14,cell_area_um2,1753.17
wga_tile_r14,core_area_um2,2496.5
wga_tile_r14,die_area_um2,2607.95
wga_tile_r14,excepted_endpoints,2387
wga_tile_r14,exceptions,3
wga_tile_r14,hold_slack_ns,0.009722
wga_tile_r14,period_ns,0.714
wga_tile_r14,power_mw,8.01098
wga_tile_r14,setup_slack_ns,0.029119
wga_tile_r14,synth_cells,9404
wga_tile_r14,timed_endpoints,9942
wga_tile_r14,wire_length_um,45119.2
wga_top,bench_chunk_latency_cycles,22
wga_top,bench_record_cycles,4
wga_top,cell_area_um2,3792.51
wga_top,chunk_latency_spread_cycles,0
wga_top,core_area_um2,44369.9
wga_top,die_area_um2,45285.9
wga_top,excepted_endpoints,4349
wga_top,exceptions,11
wga_top,hold_slack_ns,0.010638
wga_top,max_delays_ns,10.714
wga_top,period_ns,0.714
wga_top,power_mw,94.6817
wga_top,setup_slack_ns,0.08864
wga_top,synth_cells,20519
wga_top,timed_endpoints,18714
wga_top,wire_length_um,156934
wga_top_1g6,bench_chunk_latency_cycles,22
wga_top_1g6,bench_record_cycles,4
wga_top_1g6,cell_area_um2,3793.42
wga_top_1g6,chunk_latency_spread_cycles,0
wga_top_1g6,core_area_um2,44369.9
wga_top_1g6,die_area_um2,45285.9
wga_top_1g6,excepted_endpoints,4387
wga_top_1g6,exceptions,11
wga_top_1g6,hold_slack_ns,0.013489
wga_top_1g6,max_delays_ns,10.625
wga_top_1g6,period_ns,0.625
wga_top_1g6,power_mw,101.14
wga_top_1g6,setup_slack_ns,0.034311
wga_top_1g6,synth_cells,20586
wga_top_1g6,timed_endpoints,18866
wga_top_1g6,wire_length_um,159895
wga_top_1g6_r13,bench_chunk_latency_cycles,22
wga_top_1g6_r13,bench_record_cycles,4
wga_top_1g6_r13,cell_area_um2,3797.27
wga_top_1g6_r13,chunk_latency_spread_cycles,0
wga_top_1g6_r13,core_area_um2,44369.9
wga_top_1g6_r13,die_area_um2,45285.9
wga_top_1g6_r13,excepted_endpoints,4387
wga_top_1g6_r13,exceptions,11
wga_top_1g6_r13,hold_slack_ns,0.009983
wga_top_1g6_r13,max_delays_ns,10.625
wga_top_1g6_r13,period_ns,0.625
wga_top_1g6_r13,power_mw,135.06
wga_top_1g6_r13,setup_slack_ns,0.039914
wga_top_1g6_r13,synth_cells,20586
wga_top_1g6_r13,timed_endpoints,18866
wga_top_1g6_r13,wire_length_um,160181
wga_top_1g6_r14,bench_chunk_latency_cycles,22
wga_top_1g6_r14,bench_record_cycles,4
wga_top_1g6_r14,cell_area_um2,3814.52
wga_top_1g6_r14,chunk_latency_spread_cycles,0
wga_top_1g6_r14,core_area_um2,44369.9
wga_top_1g6_r14,die_area_um2,45285.9
wga_top_1g6_r14,excepted_endpoints,4387
wga_top_1g6_r14,exceptions,11
wga_top_1g6_r14,hold_slack_ns,0.00955
wga_top_1g6_r14,max_delays_ns,10.625
wga_top_1g6_r14,period_ns,0.625
wga_top_1g6_r14,power_mw,135.545
wga_top_1g6_r14,setup_slack_ns,0.036099
wga_top_1g6_r14,synth_cells,20915
wga_top_1g6_r14,timed_endpoints,18866
wga_top_1g6_r14,wire_length_um,159163
wga_top_eco,bench_chunk_latency_cycles,22
wga_top_eco,bench_record_cycles,4
wga_top_eco,cell_area_um2,3822.5
wga_top_eco,chunk_latency_spread_cycles,0
wga_top_eco,core_area_um2,44369.9
wga_top_eco,die_area_um2,45285.9
wga_top_eco,excepted_endpoints,4387
wga_top_eco,exceptions,11
wga_top_eco,hold_slack_ns,0.01082
wga_top_eco,max_delays_ns,10.714
wga_top_eco,period_ns,0.714
wga_top_eco,power_mw,94.4289
wga_top_eco,setup_slack_ns,0.089113
wga_top_eco,synth_cells,20700
wga_top_eco,timed_endpoints,18866
wga_top_eco,wire_length_um,160692
wga_top_r13,bench_chunk_latency_cycles,22
wga_top_r13,bench_record_cycles,4
wga_top_r13,cell_area_um2,3841.6
wga_top_r13,chunk_latency_spread_cycles,0
wga_top_r13,core_area_um2,44369.9
wga_top_r13,die_area_um2,45285.9
wga_top_r13,excepted_endpoints,4387
wga_top_r13,exceptions,11
wga_top_r13,hold_slack_ns,0.013181
wga_top_r13,max_delays_ns,10.714
wga_top_r13,period_ns,0.714
wga_top_r13,power_mw,118.732
wga_top_r13,setup_slack_ns,0.087066
wga_top_r13,synth_cells,20700
wga_top_r13,timed_endpoints,18866
wga_top_r13,wire_length_um,155947
wga_top_r14,bench_chunk_latency_cycles,22
wga_top_r14,bench_record_cycles,4
wga_top_r14,cell_area_um2,3807.36
wga_top_r14,chunk_latency_spread_cycles,0
wga_top_r14,core_area_um2,44369.9
wga_top_r14,die_area_um2,45285.9
wga_top_r14,excepted_endpoints,4387
wga_top_r14,exceptions,11
wga_top_r14,hold_slack_ns,0.009174
wga_top_r14,max_delays_ns,10.714
wga_top_r14,period_ns,0.714
wga_top_r14,power_mw,119.103
wga_top_r14,setup_slack_ns,0.090303
wga_top_r14,synth_cells,20584
wga_top_r14,timed_endpoints,18866
wga_top_r14,wire_length_um,159368
