name,figure,value
ccic,bench_symbol_cycles,78638
ccic,cell_area_um2,851901
ccic,core_area_um2,6.20429e+06
ccic,die_area_um2,6.38646e+06
ccic,excepted_endpoints,456
ccic,exceptions,16
ccic,hold_slack_ns,0.048456
ccic,max_delays_ns,12.3
ccic,period_ns,12.304
ccic,power_mw,137.212
ccic,setup_slack_ns,-0.334866
ccic,synth_cells,79957
ccic,timed_endpoints,37701
ccic,wire_length_um,5.22426e+06
