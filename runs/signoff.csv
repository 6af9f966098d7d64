name,figure,value
rxeq,bench_cycles_per_symbol,72
rxeq,cell_area_um2,686096
rxeq,core_area_um2,6.56497e+06
rxeq,die_area_um2,6.67302e+06
rxeq,excepted_endpoints,168
rxeq,exceptions,16
rxeq,hold_slack_ns,0.021748
rxeq,max_delays_ns,99.999
rxeq,period_ns,13.333
rxeq,power_mw,128.691
rxeq,setup_slack_ns,0.31562
rxeq,synth_cells,88272
rxeq,timed_endpoints,34449
rxeq,wire_length_um,3.66132e+06
