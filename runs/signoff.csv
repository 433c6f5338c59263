name,figure,value
dpd_tile,bench_idle_end_ns,5021
dpd_tile,bench_idle_start_ns,4220
dpd_tile,bench_latency_cycles,16
dpd_tile,bench_load_end_ns,4145
dpd_tile,bench_load_start_ns,2303
dpd_tile,bench_symbols_per_cycle,96
dpd_tile,cell_area_um2,6668.85
dpd_tile,core_area_um2,11635.1
dpd_tile,die_area_um2,12187.8
dpd_tile,excepted_endpoints,0
dpd_tile,exceptions,2
dpd_tile,hold_slack_ns,0.010301
dpd_tile,period_ns,0.889
dpd_tile,power_mw,12.4097
dpd_tile,setup_slack_ns,0.025963
dpd_tile,synth_cells,46210
dpd_tile,timed_endpoints,19330
dpd_tile,wire_length_um,253995
dpd_tile_spare,bench_idle_end_ns,5021
dpd_tile_spare,bench_idle_start_ns,4220
dpd_tile_spare,bench_latency_cycles,16
dpd_tile_spare,bench_load_end_ns,4145
dpd_tile_spare,bench_load_start_ns,2303
dpd_tile_spare,bench_symbols_per_cycle,96
dpd_tile_spare,cell_area_um2,6755.09
dpd_tile_spare,core_area_um2,11635.1
dpd_tile_spare,die_area_um2,12187.8
dpd_tile_spare,excepted_endpoints,0
dpd_tile_spare,exceptions,2
dpd_tile_spare,hold_slack_ns,0.010055
dpd_tile_spare,period_ns,0.889
dpd_tile_spare,power_mw,12.4516
dpd_tile_spare,setup_slack_ns,0.02614
dpd_tile_spare,synth_cells,46210
dpd_tile_spare,timed_endpoints,19330
dpd_tile_spare,wire_length_um,254780
dpd_top,bench_idle_end_ns,5021
dpd_top,bench_idle_start_ns,4220
dpd_top,bench_latency_cycles,16
dpd_top,bench_load_end_ns,4145
dpd_top,bench_load_start_ns,2303
dpd_top,bench_symbols_per_cycle,96
dpd_top,cell_area_um2,1172.25
dpd_top,core_area_um2,126429
dpd_top,die_area_um2,127330
dpd_top,excepted_endpoints,4180
dpd_top,exceptions,8
dpd_top,hold_slack_ns,0.012325
dpd_top,max_delays_ns,10.889
dpd_top,period_ns,0.889
dpd_top,power_mw,147.005
dpd_top,setup_slack_ns,0.040172
dpd_top,synth_cells,6772
dpd_top,timed_endpoints,12612
dpd_top,wire_length_um,130265
dpd_top_burst,bench_idle_end_ns,5025.5
dpd_top_burst,bench_idle_start_ns,4224.48
dpd_top_burst,bench_latency_cycles,16
dpd_top_burst,bench_load_end_ns,4145.18
dpd_top_burst,bench_load_start_ns,2303.76
dpd_top_burst,bench_symbols_per_cycle,96
dpd_top_burst,cell_area_um2,1250.99
dpd_top_burst,core_area_um2,126429
dpd_top_burst,die_area_um2,127330
dpd_top_burst,excepted_endpoints,4268
dpd_top_burst,exceptions,8
dpd_top_burst,hold_slack_ns,0.012525
dpd_top_burst,max_delays_ns,10.889
dpd_top_burst,period_ns,0.889
dpd_top_burst,power_mw,147.077
dpd_top_burst,setup_slack_ns,0.035269
dpd_top_burst,synth_cells,7206
dpd_top_burst,timed_endpoints,12834
dpd_top_burst,wire_length_um,141426
dpd_top_spare,bench_idle_end_ns,5025.5
dpd_top_spare,bench_idle_start_ns,4224.48
dpd_top_spare,bench_latency_cycles,16
dpd_top_spare,bench_load_end_ns,4145.18
dpd_top_spare,bench_load_start_ns,2303.76
dpd_top_spare,bench_symbols_per_cycle,96
dpd_top_spare,cell_area_um2,1375.01
dpd_top_spare,core_area_um2,126429
dpd_top_spare,die_area_um2,127330
dpd_top_spare,excepted_endpoints,4268
dpd_top_spare,exceptions,8
dpd_top_spare,hold_slack_ns,0.012792
dpd_top_spare,max_delays_ns,10.889
dpd_top_spare,period_ns,0.889
dpd_top_spare,power_mw,147.442
dpd_top_spare,setup_slack_ns,0.034639
dpd_top_spare,synth_cells,7206
dpd_top_spare,timed_endpoints,12834
dpd_top_spare,wire_length_um,141892
