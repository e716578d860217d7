name,figure,value
wga_tile,bench_chunk_latency_cycles,22
wga_tile,bench_record_cycles,4
wga_tile,cell_area_um2,1718.76
wga_tile,core_area_um2,2541.88
wga_tile,die_area_um2,2654.32
wga_tile,excepted_endpoints,2387
wga_tile,exceptions,3
wga_tile,hold_slack_ns,0.005758
wga_tile,period_ns,0.714
wga_tile,power_mw,6.20043
wga_tile,setup_slack_ns,0.020615
wga_tile,synth_cells,9404
wga_tile,timed_endpoints,9942
wga_tile,wire_length_um,44618.4
