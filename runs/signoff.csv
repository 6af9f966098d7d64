name,figure,value
rxeq,bench_cycles_per_symbol,72
rxeq,cell_area_um2,712466
rxeq,core_area_um2,6.56497e+06
rxeq,die_area_um2,6.67302e+06
rxeq,excepted_endpoints,168
rxeq,exceptions,16
rxeq,hold_slack_ns,0.051632
rxeq,max_delays_ns,99.999
rxeq,period_ns,13.333
rxeq,power_mw,140.191
rxeq,setup_slack_ns,0.605609
rxeq,synth_cells,88912
rxeq,timed_endpoints,35703
rxeq,wire_length_um,3.81872e+06
rxeq_80,bench_cycles_per_symbol,72
rxeq_80,cell_area_um2,710534
rxeq_80,core_area_um2,6.56497e+06
rxeq_80,die_area_um2,6.67302e+06
rxeq_80,excepted_endpoints,168
rxeq_80,exceptions,16
rxeq_80,hold_slack_ns,0.032911
rxeq_80,max_delays_ns,97.5
rxeq_80,period_ns,12.5
rxeq_80,power_mw,147.111
rxeq_80,setup_slack_ns,0.154695
rxeq_80,synth_cells,88981
rxeq_80,timed_endpoints,35731
rxeq_80,wire_length_um,3.76235e+06
rxeq_eco,bench_cycles_per_symbol,72
rxeq_eco,cell_area_um2,712769
rxeq_eco,core_area_um2,6.56497e+06
rxeq_eco,die_area_um2,6.67302e+06
rxeq_eco,excepted_endpoints,168
rxeq_eco,exceptions,16
rxeq_eco,hold_slack_ns,0.051632
rxeq_eco,max_delays_ns,99.999
rxeq_eco,period_ns,13.333
rxeq_eco,power_mw,140.204
rxeq_eco,setup_slack_ns,0.605615
rxeq_eco,synth_cells,88981
rxeq_eco,timed_endpoints,35731
rxeq_eco,wire_length_um,3.82107e+06
