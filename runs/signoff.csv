name,figure,value
rxeq,bench_symbols_per_cycle,8
rxeq,cell_area_um2,6465.91
rxeq,core_area_um2,61599.9
rxeq,die_area_um2,62327.6
rxeq,excepted_endpoints,5416
rxeq,exceptions,16
rxeq,hold_slack_ns,0.008429
rxeq,max_delays_ns,0.888889
rxeq,period_ns,0.888889
rxeq,power_mw,165.017
rxeq,setup_slack_ns,0.005702
rxeq,synth_cells,34097
rxeq,timed_endpoints,26210
rxeq,wire_length_um,829704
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
