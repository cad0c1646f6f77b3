name,figure,value
piautos_cce,bench_rate_excess_cycles,0
piautos_cce,bench_tile_allowed_cycles,12890
piautos_cce,bench_tile_cycles,12890
piautos_cce,cell_area_um2,5618.58
piautos_cce,core_area_um2,29262.6
piautos_cce,die_area_um2,30848.9
piautos_cce,excepted_endpoints,2224
piautos_cce,exceptions,8
piautos_cce,hold_slack_ns,0.010704
piautos_cce,max_delays_ns,1
piautos_cce,period_ns,1
piautos_cce,power_mw,59.0455
piautos_cce,rate_margin_cycles,0
piautos_cce,setup_slack_ns,0.064803
piautos_cce,synth_cells,29088
piautos_cce,timed_endpoints,34110
piautos_cce,wire_length_um,308783
piautos_cce_1250,bench_rate_excess_cycles,0
piautos_cce_1250,bench_tile_allowed_cycles,12890
piautos_cce_1250,bench_tile_cycles,12890
piautos_cce_1250,cell_area_um2,5690.95
piautos_cce_1250,core_area_um2,29262.6
piautos_cce_1250,die_area_um2,30848.9
piautos_cce_1250,excepted_endpoints,2224
piautos_cce_1250,exceptions,8
piautos_cce_1250,hold_slack_ns,0.010501
piautos_cce_1250,max_delays_ns,0.8
piautos_cce_1250,period_ns,0.8
piautos_cce_1250,power_mw,73.5085
piautos_cce_1250,rate_margin_cycles,0
piautos_cce_1250,setup_slack_ns,0.036525
piautos_cce_1250,synth_cells,30013
piautos_cce_1250,timed_endpoints,34110
piautos_cce_1250,wire_length_um,313079
piautos_cce_1250_eco,bench_rate_excess_cycles,0
piautos_cce_1250_eco,bench_tile_allowed_cycles,12890
piautos_cce_1250_eco,bench_tile_cycles,12890
piautos_cce_1250_eco,cell_area_um2,5692.05
piautos_cce_1250_eco,core_area_um2,29262.6
piautos_cce_1250_eco,die_area_um2,30848.9
piautos_cce_1250_eco,excepted_endpoints,2224
piautos_cce_1250_eco,exceptions,8
piautos_cce_1250_eco,hold_slack_ns,0.012109
piautos_cce_1250_eco,max_delays_ns,0.8
piautos_cce_1250_eco,period_ns,0.8
piautos_cce_1250_eco,power_mw,73.5088
piautos_cce_1250_eco,rate_margin_cycles,0
piautos_cce_1250_eco,setup_slack_ns,0.036525
piautos_cce_1250_eco,synth_cells,30013
piautos_cce_1250_eco,timed_endpoints,34110
piautos_cce_1250_eco,wire_length_um,313088
piautos_cce_1250_status_eco,bench_rate_excess_cycles,0
piautos_cce_1250_status_eco,bench_tile_allowed_cycles,12890
piautos_cce_1250_status_eco,bench_tile_cycles,12890
piautos_cce_1250_status_eco,cell_area_um2,5692.05
piautos_cce_1250_status_eco,core_area_um2,29262.6
piautos_cce_1250_status_eco,die_area_um2,30848.9
piautos_cce_1250_status_eco,excepted_endpoints,2228
piautos_cce_1250_status_eco,exceptions,8
piautos_cce_1250_status_eco,hold_slack_ns,0.012109
piautos_cce_1250_status_eco,max_delays_ns,0.8
piautos_cce_1250_status_eco,period_ns,0.8
piautos_cce_1250_status_eco,power_mw,73.5141
piautos_cce_1250_status_eco,rate_margin_cycles,0
piautos_cce_1250_status_eco,setup_slack_ns,0.036515
piautos_cce_1250_status_eco,synth_cells,30081
piautos_cce_1250_status_eco,timed_endpoints,34122
piautos_cce_1250_status_eco,wire_length_um,314540
piautos_cce_compact,bench_rate_excess_cycles,0
piautos_cce_compact,bench_tile_allowed_cycles,12890
piautos_cce_compact,bench_tile_cycles,12890
piautos_cce_compact,cell_area_um2,5546.83
piautos_cce_compact,core_area_um2,21476.7
piautos_cce_compact,die_area_um2,22784.9
piautos_cce_compact,excepted_endpoints,2228
piautos_cce_compact,exceptions,8
piautos_cce_compact,hold_slack_ns,0.010261
piautos_cce_compact,max_delays_ns,1
piautos_cce_compact,period_ns,1
piautos_cce_compact,power_mw,58.7857
piautos_cce_compact,rate_margin_cycles,0
piautos_cce_compact,setup_slack_ns,0.050069
piautos_cce_compact,synth_cells,29156
piautos_cce_compact,timed_endpoints,34114
piautos_cce_compact,wire_length_um,297716
piautos_cce_compact_eco,bench_rate_excess_cycles,0
piautos_cce_compact_eco,bench_tile_allowed_cycles,12890
piautos_cce_compact_eco,bench_tile_cycles,12890
piautos_cce_compact_eco,cell_area_um2,5548.94
piautos_cce_compact_eco,core_area_um2,21476.7
piautos_cce_compact_eco,die_area_um2,22784.9
piautos_cce_compact_eco,excepted_endpoints,2228
piautos_cce_compact_eco,exceptions,8
piautos_cce_compact_eco,hold_slack_ns,0.012094
piautos_cce_compact_eco,max_delays_ns,1
piautos_cce_compact_eco,period_ns,1
piautos_cce_compact_eco,power_mw,58.787
piautos_cce_compact_eco,rate_margin_cycles,0
piautos_cce_compact_eco,setup_slack_ns,0.050068
piautos_cce_compact_eco,synth_cells,29156
piautos_cce_compact_eco,timed_endpoints,34114
piautos_cce_compact_eco,wire_length_um,297742
piautos_cce_eco,bench_rate_excess_cycles,0
piautos_cce_eco,bench_tile_allowed_cycles,12890
piautos_cce_eco,bench_tile_cycles,12890
piautos_cce_eco,cell_area_um2,5620.69
piautos_cce_eco,core_area_um2,29262.6
piautos_cce_eco,die_area_um2,30848.9
piautos_cce_eco,excepted_endpoints,2224
piautos_cce_eco,exceptions,8
piautos_cce_eco,hold_slack_ns,0.012097
piautos_cce_eco,max_delays_ns,1
piautos_cce_eco,period_ns,1
piautos_cce_eco,power_mw,59.0459
piautos_cce_eco,rate_margin_cycles,0
piautos_cce_eco,setup_slack_ns,0.064803
piautos_cce_eco,synth_cells,29088
piautos_cce_eco,timed_endpoints,34110
piautos_cce_eco,wire_length_um,308803
piautos_cce_status_eco,bench_rate_excess_cycles,0
piautos_cce_status_eco,bench_tile_allowed_cycles,12890
piautos_cce_status_eco,bench_tile_cycles,12890
piautos_cce_status_eco,cell_area_um2,5620.69
piautos_cce_status_eco,core_area_um2,29262.6
piautos_cce_status_eco,die_area_um2,30848.9
piautos_cce_status_eco,excepted_endpoints,2228
piautos_cce_status_eco,exceptions,8
piautos_cce_status_eco,hold_slack_ns,0.012097
piautos_cce_status_eco,max_delays_ns,1
piautos_cce_status_eco,period_ns,1
piautos_cce_status_eco,power_mw,59.0512
piautos_cce_status_eco,rate_margin_cycles,0
piautos_cce_status_eco,setup_slack_ns,0.06476
piautos_cce_status_eco,synth_cells,29156
piautos_cce_status_eco,timed_endpoints,34122
piautos_cce_status_eco,wire_length_um,310364
