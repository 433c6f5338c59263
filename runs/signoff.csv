name,figure,value
dpd_tile,bench_idle_end_ns,5021
dpd_tile,bench_idle_start_ns,4220
dpd_tile,bench_latency_cycles,16
dpd_tile,bench_load_end_ns,4145
dpd_tile,bench_load_start_ns,2303
dpd_tile,bench_symbols_per_cycle,96
dpd_tile,cell_area_um2,6603.25
dpd_tile,core_area_um2,12481.9
dpd_tile,die_area_um2,13044
dpd_tile,excepted_endpoints,0
dpd_tile,exceptions,2
dpd_tile,hold_slack_ns,0.010132
dpd_tile,period_ns,0.889
dpd_tile,power_mw,12.3419
dpd_tile,setup_slack_ns,0.001422
dpd_tile,synth_cells,46210
dpd_tile,timed_endpoints,19330
dpd_tile,wire_length_um,251311
