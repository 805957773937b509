name,figure,value
lecco_fdu-b,bench_horizon_cycles,7780
lecco_fdu-b,cell_area_um2,1.0017e+06
lecco_fdu-b,cells_touched,17
lecco_fdu-b,core_area_um2,3.59394e+06
lecco_fdu-b,die_area_um2,3.67829e+06
lecco_fdu-b,excepted_endpoints,4
lecco_fdu-b,exceptions,6
lecco_fdu-b,hold_slack_ns,0.044464
lecco_fdu-b,max_delays_ns,2
lecco_fdu-b,period_ns,7.13
lecco_fdu-b,power_mw,75.5885
lecco_fdu-b,setup_slack_ns,0.157392
lecco_fdu-b,synth_cells,107027
lecco_fdu-b,timed_endpoints,24497
lecco_fdu-b,wire_length_um,3.74085e+06
lecco_fdu-base,bench_horizon_cycles,7780
lecco_fdu-base,cell_area_um2,1.00161e+06
lecco_fdu-base,core_area_um2,3.59394e+06
lecco_fdu-base,die_area_um2,3.67829e+06
lecco_fdu-base,excepted_endpoints,4
lecco_fdu-base,exceptions,6
lecco_fdu-base,hold_slack_ns,0.044464
lecco_fdu-base,max_delays_ns,2
lecco_fdu-base,period_ns,7.4
lecco_fdu-base,power_mw,72.8273
lecco_fdu-base,setup_slack_ns,0.221781
lecco_fdu-base,synth_cells,107027
lecco_fdu-base,timed_endpoints,24497
lecco_fdu-base,wire_length_um,3.73983e+06
