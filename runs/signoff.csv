name,figure,value
piautos_cce,bench_tile_allowed_cycles,12800
piautos_cce,bench_tile_cycles,12800
piautos_cce,cell_area_um2,5304.22
piautos_cce,core_area_um2,29262.6
piautos_cce,die_area_um2,30848.9
piautos_cce,excepted_endpoints,2224
piautos_cce,exceptions,8
piautos_cce,hold_slack_ns,0.010014
piautos_cce,max_delays_ns,1
piautos_cce,period_ns,1
piautos_cce,power_mw,60.9374
piautos_cce,rate_margin_cycles,0
piautos_cce,setup_slack_ns,0.039225
piautos_cce,synth_cells,31788
piautos_cce,timed_endpoints,28034
piautos_cce,wire_length_um,313178
