name,figure,value
lecco_fdu-base,bench_horizon_cycles,47843
lecco_fdu-base,cell_area_um2,1.04753e+06
lecco_fdu-base,core_area_um2,3.9263e+06
lecco_fdu-base,die_area_um2,4.01442e+06
lecco_fdu-base,excepted_endpoints,4
lecco_fdu-base,exceptions,6
lecco_fdu-base,hold_slack_ns,0.054443
lecco_fdu-base,max_delays_ns,2
lecco_fdu-base,period_ns,7.4
lecco_fdu-base,power_mw,111.284
lecco_fdu-base,setup_slack_ns,0.067042
lecco_fdu-base,synth_cells,94980
lecco_fdu-base,timed_endpoints,26456
lecco_fdu-base,wire_length_um,3.95991e+06
