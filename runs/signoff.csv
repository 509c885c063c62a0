name,figure,value
smg,bench_cycles_per_block,23.9979
smg,cell_area_um2,9641.42
smg,core_area_um2,26894.9
smg,die_area_um2,28351
smg,excepted_endpoints,164
smg,exceptions,14
smg,hold_slack_ns,0.003225
smg,max_delays_ns,10.909
smg,period_ns,0.909
smg,power_mw,84.8662
smg,setup_slack_ns,0.023591
smg,synth_cells,55508
smg,timed_endpoints,49177
smg,wire_length_um,382324
