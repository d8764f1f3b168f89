name,figure,value
ddce,bench_cycles_per_4000_carriers,48000
ddce,cell_area_um2,1.20416e+06
ddce,core_area_um2,6.0569e+06
ddce,die_area_um2,6.2766e+06
ddce,excepted_endpoints,1878
ddce,exceptions,11
ddce,hold_slack_ns,0.095463
ddce,max_delays_ns,30
ddce,period_ns,10
ddce,power_mw,25.6627
ddce,setup_slack_ns,0.069119
ddce,synth_cells,59127
ddce,timed_endpoints,35142
ddce,wire_length_um,5.65281e+06
ddce_eco,bench_cycles_per_4000_carriers,48000
ddce_eco,cell_area_um2,1.20417e+06
ddce_eco,core_area_um2,6.0569e+06
ddce_eco,die_area_um2,6.2766e+06
ddce_eco,excepted_endpoints,1878
ddce_eco,exceptions,11
ddce_eco,hold_slack_ns,0.095463
ddce_eco,max_delays_ns,30
ddce_eco,period_ns,10
ddce_eco,power_mw,25.6808
ddce_eco,setup_slack_ns,0.069119
ddce_eco,synth_cells,59127
ddce_eco,timed_endpoints,35142
ddce_eco,wire_length_um,5.73276e+06
