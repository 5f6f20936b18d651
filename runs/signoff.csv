name,figure,value
cloudbank_noc,bench_cycles,29718
cloudbank_noc,bench_slot_latency_cycles,6
cloudbank_noc,bench_xbar_words_per_kcycle,5625
cloudbank_noc,cell_area_um2,1.90609e+06
cloudbank_noc,core_area_um2,5.31699e+06
cloudbank_noc,die_area_um2,5.39793e+06
cloudbank_noc,excepted_endpoints,15632
cloudbank_noc,exceptions,17
cloudbank_noc,hold_slack_ns,0.044306
cloudbank_noc,max_delays_ns,8
cloudbank_noc,period_ns,8
cloudbank_noc,power_mw,90.6778
cloudbank_noc,setup_slack_ns,0.131926
cloudbank_noc,synth_cells,81591
cloudbank_noc,timed_endpoints,88205
cloudbank_noc,wire_length_um,9.99644e+06
cloudbank_noc_eco,bench_cycles,29718
cloudbank_noc_eco,bench_slot_latency_cycles,6
cloudbank_noc_eco,bench_xbar_words_per_kcycle,5625
cloudbank_noc_eco,cell_area_um2,1.91809e+06
cloudbank_noc_eco,core_area_um2,5.31699e+06
cloudbank_noc_eco,die_area_um2,5.39793e+06
cloudbank_noc_eco,eco_cells_changed,951
cloudbank_noc_eco,excepted_endpoints,15632
cloudbank_noc_eco,exceptions,17
cloudbank_noc_eco,hold_slack_ns,0.022312
cloudbank_noc_eco,max_delays_ns,8
cloudbank_noc_eco,period_ns,8
cloudbank_noc_eco,power_mw,90.7417
cloudbank_noc_eco,setup_slack_ns,0.169468
cloudbank_noc_eco,synth_cells,81591
cloudbank_noc_eco,timed_endpoints,88205
cloudbank_noc_eco,wire_length_um,1.00111e+07
cloudbank_noc_eco_fix,bench_cycles,29718
cloudbank_noc_eco_fix,bench_slot_latency_cycles,6
cloudbank_noc_eco_fix,bench_xbar_words_per_kcycle,5625
cloudbank_noc_eco_fix,cell_area_um2,2.0246e+06
cloudbank_noc_eco_fix,core_area_um2,5.31699e+06
cloudbank_noc_eco_fix,die_area_um2,5.39793e+06
cloudbank_noc_eco_fix,excepted_endpoints,15536
cloudbank_noc_eco_fix,exceptions,17
cloudbank_noc_eco_fix,fix_cells_changed,4
cloudbank_noc_eco_fix,hold_slack_ns,0.030254
cloudbank_noc_eco_fix,max_delays_ns,8
cloudbank_noc_eco_fix,period_ns,8
cloudbank_noc_eco_fix,power_mw,150.834
cloudbank_noc_eco_fix,setup_slack_ns,0.040933
cloudbank_noc_eco_fix,synth_cells,87722
cloudbank_noc_eco_fix,timed_endpoints,88086
cloudbank_noc_eco_fix,wire_length_um,1.06761e+07
cloudbank_noc_fix,bench_cycles,29718
cloudbank_noc_fix,bench_slot_latency_cycles,6
cloudbank_noc_fix,bench_xbar_words_per_kcycle,5625
cloudbank_noc_fix,cell_area_um2,2.01018e+06
cloudbank_noc_fix,core_area_um2,5.31699e+06
cloudbank_noc_fix,die_area_um2,5.39793e+06
cloudbank_noc_fix,excepted_endpoints,15536
cloudbank_noc_fix,exceptions,17
cloudbank_noc_fix,fix_cells_changed,4
cloudbank_noc_fix,hold_slack_ns,0.040055
cloudbank_noc_fix,max_delays_ns,8
cloudbank_noc_fix,period_ns,8
cloudbank_noc_fix,power_mw,150.736
cloudbank_noc_fix,setup_slack_ns,0.037471
cloudbank_noc_fix,synth_cells,87722
cloudbank_noc_fix,timed_endpoints,88086
cloudbank_noc_fix,wire_length_um,1.0653e+07
