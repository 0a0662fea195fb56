name,figure,value
lombok_trs,bench_beats_per_kcycle,998
lombok_trs,bench_cycles,4724
lombok_trs,bench_long4_beats_per_kcycle,1000
lombok_trs,bench_long8_beats_per_kcycle,997
lombok_trs,bench_long_beats_per_kcycle,998
lombok_trs,bench_workload_end_ns,4624
lombok_trs,bench_workload_start_ns,623
lombok_trs,cell_area_um2,25828.5
lombok_trs,core_area_um2,56190.6
lombok_trs,die_area_um2,58286.3
lombok_trs,excepted_endpoints,2288
lombok_trs,exceptions,16
lombok_trs,hold_slack_ns,0.00168
lombok_trs,max_delays_ns,1
lombok_trs,period_ns,1
lombok_trs,power_mw,171.266
lombok_trs,setup_slack_ns,-0.007929
lombok_trs,synth_cells,162000
lombok_trs,timed_endpoints,126285
lombok_trs,wire_length_um,1.31957e+06
