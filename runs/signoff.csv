name,figure,value
smg,bench_cycles_per_block,23.9979
smg,cell_area_um2,9119.37
smg,core_area_um2,27031.3
smg,die_area_um2,28490.5
smg,excepted_endpoints,168
smg,exceptions,14
smg,hold_slack_ns,0.006048
smg,max_delays_ns,10.909
smg,period_ns,0.909
smg,power_mw,50.813
smg,setup_slack_ns,0.015311
smg,synth_cells,53023
smg,timed_endpoints,49435
smg,wire_length_um,378639
