name,figure,value
binner,bench_cycles,4754
binner,bench_tiles_per_kcycle,3965
binner,cell_area_um2,379613
binner,core_area_um2,6.32302e+06
binner,die_area_um2,6.48e+06
binner,excepted_endpoints,224
binner,exceptions,10
binner,hold_slack_ns,0.079976
binner,max_delays_ns,12
binner,period_ns,12
binner,power_mw,188.83
binner,setup_slack_ns,0.231047
binner,synth_cells,26516
binner,timed_endpoints,63098
binner,wire_length_um,2.3622e+06
lane,cell_area_um2,188827
lane,core_area_um2,364912
lane,die_area_um2,373558
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.0562
lane,period_ns,12
lane,power_mw,16.6381
lane,setup_slack_ns,0.186275
lane,synth_cells,21405
lane,timed_endpoints,25163
lane,wire_length_um,665526
