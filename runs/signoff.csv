name,figure,value
ddce,bench_cycles_per_4000_carriers,48000
ddce,cell_area_um2,1.19901e+06
ddce,core_area_um2,6.0569e+06
ddce,die_area_um2,6.2766e+06
ddce,excepted_endpoints,1878
ddce,exceptions,11
ddce,hold_slack_ns,0.047202
ddce,max_delays_ns,30
ddce,period_ns,10
ddce,power_mw,25.4219
ddce,setup_slack_ns,0.023665
ddce,synth_cells,57923
ddce,timed_endpoints,35004
ddce,wire_length_um,5.43859e+06
