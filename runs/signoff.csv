name,figure,value
opb_part,bench_cycles,4251
opb_part,bench_feed_rate_pct,100
opb_part,bench_result_rate_pct,100
opb_part,bench_tile_latency_cycles,7
opb_part,cell_area_um2,4393.45
opb_part,core_area_um2,26378
opb_part,die_area_um2,27094.3
opb_part,excepted_endpoints,0
opb_part,exceptions,8
opb_part,hold_slack_ns,0.007923
opb_part,period_ns,0.943
opb_part,power_mw,33.1621
opb_part,setup_slack_ns,0.014728
opb_part,synth_cells,22892
opb_part,timed_endpoints,52270
opb_part,wire_length_um,439229
opb_top,bench_cycles,4251
opb_top,bench_feed_rate_pct,100
opb_top,bench_result_rate_pct,100
opb_top,bench_tile_latency_cycles,7
opb_top,cell_area_um2,2265.62
opb_top,core_area_um2,126040
opb_top,die_area_um2,126040
opb_top,excepted_endpoints,972
opb_top,exceptions,22
opb_top,hold_slack_ns,0.004989
opb_top,max_delays_ns,0.9
opb_top,multicycles,8
opb_top,period_ns,0.943
opb_top,power_mw,144.252
opb_top,setup_slack_ns,0.012306
opb_top,synth_cells,6429
opb_top,timed_endpoints,55049
opb_top,wire_length_um,320155
