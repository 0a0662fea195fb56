name,figure,value
lombok_trs,bench_beats_per_kcycle,1000
lombok_trs,bench_cycles,4731
lombok_trs,bench_long4_beats_per_kcycle,1000
lombok_trs,bench_long8_beats_per_kcycle,1000
lombok_trs,bench_mixed1460x1460_beats_per_kcycle,851
lombok_trs,bench_mixed1460x1460_seed1_beats_per_kcycle,851
lombok_trs,bench_mixed1460x1460_seed2_beats_per_kcycle,912
lombok_trs,bench_mixed1460x1460_seed3_beats_per_kcycle,952
lombok_trs,bench_mixed1460x1460_seed4_beats_per_kcycle,913
lombok_trs,bench_mixed1460x16384_seed1_beats_per_kcycle,730
lombok_trs,bench_mixed1460x64_beats_per_kcycle,1000
lombok_trs,bench_mixed1460x64_seed1_beats_per_kcycle,1000
lombok_trs,bench_mixed1460x64_seed2_beats_per_kcycle,1000
lombok_trs,bench_mixed1460x64_seed3_beats_per_kcycle,1000
lombok_trs,bench_mixed1460x64_seed4_beats_per_kcycle,1000
lombok_trs,bench_mixed256x64_beats_per_kcycle,1000
lombok_trs,bench_mixed256x64_seed15_beats_per_kcycle,1000
lombok_trs,bench_mixed256x64_seed17_beats_per_kcycle,1000
lombok_trs,bench_mixed256x64_seed3_beats_per_kcycle,1000
lombok_trs,bench_mixed256x64_seed9_beats_per_kcycle,1000
lombok_trs,bench_same64_beats_per_kcycle,1000
lombok_trs,bench_turn4x2000_seed1_beats_per_kcycle,1000
lombok_trs,bench_turn6x16384_seed1_beats_per_kcycle,969
lombok_trs,bench_turn8x1000_seed1_beats_per_kcycle,995
lombok_trs,bench_turn8x12000_seed1_beats_per_kcycle,1000
lombok_trs,bench_turn8x16384_random_seed1_beats_per_kcycle,1000
lombok_trs,bench_turn8x2000_seed1_beats_per_kcycle,1000
lombok_trs,bench_turn8x2048_seed1_beats_per_kcycle,1000
lombok_trs,bench_turn8x3000_seed1_beats_per_kcycle,1000
lombok_trs,bench_turn8x4096_seed1_beats_per_kcycle,1000
lombok_trs,bench_workload_end_ns,4623
lombok_trs,bench_workload_start_ns,623
lombok_trs,cell_area_um2,26062.7
lombok_trs,core_area_um2,56190.6
lombok_trs,die_area_um2,58286.3
lombok_trs,excepted_endpoints,2288
lombok_trs,exceptions,16
lombok_trs,hold_slack_ns,-0.003433
lombok_trs,max_delays_ns,1
lombok_trs,period_ns,1
lombok_trs,power_mw,171.992
lombok_trs,setup_slack_ns,0.007626
lombok_trs,synth_cells,162663
lombok_trs,timed_endpoints,126513
lombok_trs,wire_length_um,1.32241e+06
