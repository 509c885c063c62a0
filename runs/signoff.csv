name,figure,value
smg,bench_cycles_per_block,23.9979
smg,cell_area_um2,9591.92
smg,core_area_um2,27031.3
smg,die_area_um2,28490.5
smg,excepted_endpoints,164
smg,exceptions,14
smg,hold_slack_ns,0.00698
smg,max_delays_ns,10.909
smg,period_ns,0.909
smg,power_mw,56.7982
smg,setup_slack_ns,0.016964
smg,synth_cells,55415
smg,timed_endpoints,49061
smg,wire_length_um,384384
smg_eco,bench_cycles_per_block,23.9979
smg_eco,cell_area_um2,9629.03
smg_eco,core_area_um2,27031.3
smg_eco,die_area_um2,28490.5
smg_eco,excepted_endpoints,164
smg_eco,exceptions,14
smg_eco,hold_slack_ns,0.007005
smg_eco,max_delays_ns,10.909
smg_eco,period_ns,0.909
smg_eco,power_mw,56.857
smg_eco,setup_slack_ns,0.016774
smg_eco,synth_cells,55627
smg_eco,timed_endpoints,49137
smg_eco,wire_length_um,387068
