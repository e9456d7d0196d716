name,figure,value
lookup_engine,bench_lookup_interval,7.882
lookup_engine,bench_mixed_lookup_interval,7.85
lookup_engine,cell_area_um2,9579.75
lookup_engine,core_area_um2,44259.7
lookup_engine,die_area_um2,48070.6
lookup_engine,excepted_endpoints,5384
lookup_engine,exceptions,10
lookup_engine,hold_slack_ns,0.003022
lookup_engine,max_delays_ns,14.941
lookup_engine,period_ns,0.941
lookup_engine,power_mw,179.037
lookup_engine,setup_slack_ns,0.013581
lookup_engine,synth_cells,54107
lookup_engine,timed_endpoints,54004
lookup_engine,wire_length_um,662350
lookup_engine_eco1,bench_lookup_interval,7.646
lookup_engine_eco1,cell_area_um2,9479.92
lookup_engine_eco1,core_area_um2,44259.7
lookup_engine_eco1,die_area_um2,48070.6
lookup_engine_eco1,excepted_endpoints,5824
lookup_engine_eco1,exceptions,10
lookup_engine_eco1,hold_slack_ns,0.004151
lookup_engine_eco1,max_delays_ns,14.941
lookup_engine_eco1,period_ns,0.941
lookup_engine_eco1,power_mw,181.168
lookup_engine_eco1,setup_slack_ns,0.023496
lookup_engine_eco1,synth_cells,54531
lookup_engine_eco1,timed_endpoints,54096
lookup_engine_eco1,wire_length_um,652471
