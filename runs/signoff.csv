name,figure,value
rxeq_tile,bench_symbols_per_cycle,8
rxeq_tile,cell_area_um2,3272.15
rxeq_tile,core_area_um2,5571.08
rxeq_tile,die_area_um2,5910.97
rxeq_tile,excepted_endpoints,0
rxeq_tile,exceptions,2
rxeq_tile,hold_slack_ns,0.005607
rxeq_tile,period_ns,0.888889
rxeq_tile,power_mw,11.4617
rxeq_tile,setup_slack_ns,0.020472
rxeq_tile,synth_cells,19930
rxeq_tile,timed_endpoints,13722
rxeq_tile,wire_length_um,103498
