name,figure,value
ddce,bench_cycles_per_4000_carriers,48000
ddce,cell_area_um2,1.20526e+06
ddce,core_area_um2,6.0569e+06
ddce,die_area_um2,6.2766e+06
ddce,excepted_endpoints,1876
ddce,exceptions,11
ddce,hold_slack_ns,0.022591
ddce,max_delays_ns,30
ddce,period_ns,10
ddce,power_mw,25.5291
ddce,setup_slack_ns,0.233883
ddce,synth_cells,58976
ddce,timed_endpoints,36094
ddce,wire_length_um,5.45511e+06
ddce_eco,bench_cycles_per_4000_carriers,48000
ddce_eco,cell_area_um2,1.20526e+06
ddce_eco,core_area_um2,6.0569e+06
ddce_eco,die_area_um2,6.2766e+06
ddce_eco,excepted_endpoints,1876
ddce_eco,exceptions,11
ddce_eco,hold_slack_ns,0.022627
ddce_eco,max_delays_ns,30
ddce_eco,period_ns,10
ddce_eco,power_mw,25.538
ddce_eco,setup_slack_ns,0.233999
ddce_eco,synth_cells,58976
ddce_eco,timed_endpoints,36094
ddce_eco,wire_length_um,5.51843e+06
