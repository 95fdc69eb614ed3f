name,figure,value
binner,bench_cycles,4754
binner,bench_tiles_per_kcycle,3965
binner,cell_area_um2,374468
binner,core_area_um2,6.32302e+06
binner,die_area_um2,6.48e+06
binner,excepted_endpoints,232
binner,exceptions,10
binner,hold_slack_ns,0.088711
binner,max_delays_ns,12
binner,period_ns,12
binner,power_mw,189.599
binner,setup_slack_ns,0.140515
binner,synth_cells,26516
binner,timed_endpoints,63102
binner,wire_length_um,2.3686e+06
lane,cell_area_um2,189194
lane,core_area_um2,364912
lane,die_area_um2,373558
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.048493
lane,period_ns,12
lane,power_mw,16.7103
lane,setup_slack_ns,0.160112
lane,synth_cells,21405
lane,timed_endpoints,25163
lane,wire_length_um,663741
