name,figure,value
piautos_cce,bench_rate_excess_cycles,0
piautos_cce,bench_tile_allowed_cycles,12890
piautos_cce,bench_tile_cycles,12890
piautos_cce,cell_area_um2,4866.19
piautos_cce,core_area_um2,29262.6
piautos_cce,die_area_um2,30848.9
piautos_cce,excepted_endpoints,2224
piautos_cce,exceptions,8
piautos_cce,hold_slack_ns,0.00338
piautos_cce,max_delays_ns,1
piautos_cce,period_ns,1
piautos_cce,power_mw,56.8647
piautos_cce,rate_margin_cycles,0
piautos_cce,setup_slack_ns,0.043236
piautos_cce,synth_cells,26231
piautos_cce,timed_endpoints,28104
piautos_cce,wire_length_um,293858
piautos_cce_eco,bench_rate_excess_cycles,0
piautos_cce_eco,bench_tile_allowed_cycles,12890
piautos_cce_eco,bench_tile_cycles,12890
piautos_cce_eco,cell_area_um2,4868.74
piautos_cce_eco,core_area_um2,29262.6
piautos_cce_eco,die_area_um2,30848.9
piautos_cce_eco,excepted_endpoints,2224
piautos_cce_eco,exceptions,8
piautos_cce_eco,hold_slack_ns,0.012112
piautos_cce_eco,max_delays_ns,1
piautos_cce_eco,period_ns,1
piautos_cce_eco,power_mw,56.8665
piautos_cce_eco,rate_margin_cycles,0
piautos_cce_eco,setup_slack_ns,0.043236
piautos_cce_eco,synth_cells,26231
piautos_cce_eco,timed_endpoints,28104
piautos_cce_eco,wire_length_um,294034
