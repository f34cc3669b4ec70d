name,figure,value
peridot_mlse,bench_cycles_per_symbol,160
peridot_mlse,bench_engines,8
peridot_mlse,cell_area_um2,2.87306e+06
peridot_mlse,core_area_um2,5.9008e+06
peridot_mlse,die_area_um2,6.03685e+06
peridot_mlse,excepted_endpoints,4136
peridot_mlse,exceptions,14
peridot_mlse,hold_slack_ns,0.047327
peridot_mlse,max_delays_ns,8
peridot_mlse,period_ns,8
peridot_mlse,power_mw,209.874
peridot_mlse,setup_slack_ns,0.285112
peridot_mlse,symbol_cycles_times_engines,1280
peridot_mlse,synth_cells,137840
peridot_mlse,timed_endpoints,98696
peridot_mlse,wire_length_um,1.00677e+07
