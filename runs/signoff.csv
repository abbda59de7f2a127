name,figure,value
ccic,bench_symbol_cycles,78638
ccic,cell_area_um2,889214
ccic,core_area_um2,6.20429e+06
ccic,die_area_um2,6.38646e+06
ccic,excepted_endpoints,450
ccic,exceptions,16
ccic,hold_slack_ns,0.071489
ccic,max_delays_ns,12.3
ccic,period_ns,12.304
ccic,power_mw,133.891
ccic,setup_slack_ns,0.104899
ccic,synth_cells,80198
ccic,timed_endpoints,38590
ccic,wire_length_um,5.13344e+06
