name,figure,value
peridot_mlse,bench_cycles_per_symbol,320
peridot_mlse,bench_engines,4
peridot_mlse,cell_area_um2,2.17259e+06
peridot_mlse,core_area_um2,4.88397e+06
peridot_mlse,die_area_um2,5.00757e+06
peridot_mlse,excepted_endpoints,3508
peridot_mlse,exceptions,14
peridot_mlse,frozen_outline_um2,5.00757e+06
peridot_mlse,hold_slack_ns,0.081133
peridot_mlse,max_delays_ns,8
peridot_mlse,period_ns,8
peridot_mlse,power_mw,152.087
peridot_mlse,setup_slack_ns,0.329037
peridot_mlse,symbol_cycles_times_engines,1280
peridot_mlse,synth_cells,87468
peridot_mlse,timed_endpoints,83858
peridot_mlse,wire_length_um,7.64245e+06
peridot_mlse_e8,bench_cycles_per_symbol,160
peridot_mlse_e8,bench_engines,8
peridot_mlse_e8,cell_area_um2,2.89804e+06
peridot_mlse_e8,core_area_um2,5.93788e+06
peridot_mlse_e8,die_area_um2,6.07406e+06
peridot_mlse_e8,excepted_endpoints,4506
peridot_mlse_e8,exceptions,14
peridot_mlse_e8,frozen_outline_um2,6.07406e+06
peridot_mlse_e8,hold_slack_ns,0.078916
peridot_mlse_e8,max_delays_ns,8
peridot_mlse_e8,period_ns,8
peridot_mlse_e8,power_mw,196.2
peridot_mlse_e8,setup_slack_ns,0.168521
peridot_mlse_e8,symbol_cycles_times_engines,1280
peridot_mlse_e8,synth_cells,138016
peridot_mlse_e8,timed_endpoints,100152
peridot_mlse_e8,wire_length_um,1.06708e+07
peridot_mlse_respin,bench_cycles_per_symbol,320
peridot_mlse_respin,bench_engines,4
peridot_mlse_respin,cell_area_um2,2.17259e+06
peridot_mlse_respin,core_area_um2,4.88397e+06
peridot_mlse_respin,die_area_um2,5.00757e+06
peridot_mlse_respin,excepted_endpoints,3512
peridot_mlse_respin,exceptions,14
peridot_mlse_respin,frozen_outline_um2,5.00757e+06
peridot_mlse_respin,hold_slack_ns,0.081133
peridot_mlse_respin,max_delays_ns,8
peridot_mlse_respin,period_ns,8
peridot_mlse_respin,power_mw,152.093
peridot_mlse_respin,setup_slack_ns,0.327613
peridot_mlse_respin,symbol_cycles_times_engines,1280
peridot_mlse_respin,synth_cells,87266
peridot_mlse_respin,timed_endpoints,83866
peridot_mlse_respin,wire_length_um,7.64763e+06
