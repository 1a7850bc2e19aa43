name,figure,value
hrre_tile,bench_latency_max_cycles,23
hrre_tile,bench_pixels_per_cycle,1
hrre_tile,cell_area_um2,2385.35
hrre_tile,core_area_um2,3122.79
hrre_tile,die_area_um2,3252.03
hrre_tile,excepted_endpoints,0
hrre_tile,exceptions,2
hrre_tile,hold_slack_ns,0.010549
hrre_tile,period_ns,0.709
hrre_tile,power_mw,6.2183
hrre_tile,setup_slack_ns,0.01184
hrre_tile,synth_cells,13791
hrre_tile,timed_endpoints,8542
hrre_tile,wire_length_um,61521.5
hrre_tile_1600,bench_latency_max_cycles,23
hrre_tile_1600,bench_pixels_per_cycle,1
hrre_tile_1600,cell_area_um2,2406.62
hrre_tile_1600,core_area_um2,3122.79
hrre_tile_1600,die_area_um2,3252.03
hrre_tile_1600,excepted_endpoints,0
hrre_tile_1600,exceptions,2
hrre_tile_1600,hold_slack_ns,0.01065
hrre_tile_1600,period_ns,0.625
hrre_tile_1600,power_mw,7.2126
hrre_tile_1600,setup_slack_ns,0.007459
hrre_tile_1600,synth_cells,15748
hrre_tile_1600,timed_endpoints,8558
hrre_tile_1600,wire_length_um,63306.8
hrre_tile_3tap,bench_latency_max_cycles,23
hrre_tile_3tap,bench_pixels_per_cycle,1
hrre_tile_3tap,cell_area_um2,1448.35
hrre_tile_3tap,core_area_um2,1946.69
hrre_tile_3tap,die_area_um2,2048.93
hrre_tile_3tap,excepted_endpoints,0
hrre_tile_3tap,exceptions,2
hrre_tile_3tap,hold_slack_ns,0.011337
hrre_tile_3tap,period_ns,0.709
hrre_tile_3tap,power_mw,3.85866
hrre_tile_3tap,setup_slack_ns,0.011822
hrre_tile_3tap,synth_cells,8444
hrre_tile_3tap,timed_endpoints,5642
hrre_tile_3tap,wire_length_um,36241.5
hrre_top,bench_latency_max_cycles,23
hrre_top,bench_pixels_per_cycle,1
hrre_top,cell_area_um2,4554.68
hrre_top,core_area_um2,78500.2
hrre_top,die_area_um2,79171.7
hrre_top,excepted_endpoints,0
hrre_top,exceptions,2
hrre_top,hold_slack_ns,0.012237
hrre_top,period_ns,0.709
hrre_top,power_mw,345.003
hrre_top,setup_slack_ns,0.00612
hrre_top,synth_cells,24344
hrre_top,timed_endpoints,18068
hrre_top,wire_length_um,251708
hrre_top_1600,bench_latency_max_cycles,23
hrre_top_1600,bench_pixels_per_cycle,1
hrre_top_1600,cell_area_um2,4808.19
hrre_top_1600,core_area_um2,78500.2
hrre_top_1600,die_area_um2,79171.7
hrre_top_1600,excepted_endpoints,0
hrre_top_1600,exceptions,2
hrre_top_1600,hold_slack_ns,0.010726
hrre_top_1600,period_ns,0.625
hrre_top_1600,power_mw,385.544
hrre_top_1600,setup_slack_ns,0.022144
hrre_top_1600,synth_cells,28647
hrre_top_1600,timed_endpoints,18438
hrre_top_1600,wire_length_um,283763
hrre_top_1600_reserved,bench_latency_max_cycles,23
hrre_top_1600_reserved,bench_pixels_per_cycle,1
hrre_top_1600_reserved,cell_area_um2,4808.19
hrre_top_1600_reserved,core_area_um2,78500.2
hrre_top_1600_reserved,die_area_um2,79171.7
hrre_top_1600_reserved,excepted_endpoints,0
hrre_top_1600_reserved,exceptions,2
hrre_top_1600_reserved,hold_slack_ns,0.010726
hrre_top_1600_reserved,period_ns,0.625
hrre_top_1600_reserved,power_mw,385.545
hrre_top_1600_reserved,setup_slack_ns,0.022144
hrre_top_1600_reserved,synth_cells,27530
hrre_top_1600_reserved,timed_endpoints,18438
hrre_top_1600_reserved,wire_length_um,283882
hrre_top_3tap,bench_latency_max_cycles,23
hrre_top_3tap,bench_pixels_per_cycle,1
hrre_top_3tap,cell_area_um2,4437.9
hrre_top_3tap,core_area_um2,58833.7
hrre_top_3tap,die_area_um2,59416.1
hrre_top_3tap,excepted_endpoints,0
hrre_top_3tap,exceptions,2
hrre_top_3tap,hold_slack_ns,0.011172
hrre_top_3tap,period_ns,0.709
hrre_top_3tap,power_mw,186.812
hrre_top_3tap,setup_slack_ns,0.013204
hrre_top_3tap,synth_cells,23682
hrre_top_3tap,timed_endpoints,15326
hrre_top_3tap,wire_length_um,214986
hrre_top_flare,bench_latency_max_cycles,23
hrre_top_flare,bench_pixels_per_cycle,1
hrre_top_flare,cell_area_um2,4593.94
hrre_top_flare,core_area_um2,78500.2
hrre_top_flare,die_area_um2,79171.7
hrre_top_flare,excepted_endpoints,0
hrre_top_flare,exceptions,2
hrre_top_flare,hold_slack_ns,0.012587
hrre_top_flare,period_ns,0.709
hrre_top_flare,power_mw,345.047
hrre_top_flare,setup_slack_ns,0.005749
hrre_top_flare,synth_cells,24119
hrre_top_flare,timed_endpoints,18262
hrre_top_flare,wire_length_um,260917
