name,figure,value
skarn_trg,bench_cycles_per_word,1
skarn_trg,bench_peak_end_ns,149421
skarn_trg,bench_peak_start_ns,109333
skarn_trg,bench_trigger_latency_cycles,8
skarn_trg,cell_area_um2,639512
skarn_trg,core_area_um2,1.93499e+06
skarn_trg,die_area_um2,4.48084e+06
skarn_trg,excepted_endpoints,10390
skarn_trg,exceptions,15
skarn_trg,hold_slack_ns,0.041602
skarn_trg,max_delays_ns,7.2727
skarn_trg,multicycles,3
skarn_trg,period_ns,7.2727
skarn_trg,power_mw,92.8054
skarn_trg,setup_slack_ns,0.029659
skarn_trg,synth_cells,35948
skarn_trg,timed_endpoints,49531
skarn_trg,wire_length_um,2.55521e+06
skarn_trg_eco1,bench_cycles_per_word,1
skarn_trg_eco1,bench_peak_end_ns,145290
skarn_trg_eco1,bench_peak_start_ns,104513
skarn_trg_eco1,bench_trigger_latency_cycles,8
skarn_trg_eco1,cell_area_um2,636589
skarn_trg_eco1,core_area_um2,1.93499e+06
skarn_trg_eco1,die_area_um2,4.48084e+06
skarn_trg_eco1,excepted_endpoints,10388
skarn_trg_eco1,exceptions,15
skarn_trg_eco1,hold_slack_ns,0.048532
skarn_trg_eco1,max_delays_ns,7.2727
skarn_trg_eco1,multicycles,3
skarn_trg_eco1,period_ns,7.2727
skarn_trg_eco1,power_mw,63.6508
skarn_trg_eco1,setup_slack_ns,0.109723
skarn_trg_eco1,synth_cells,35676
skarn_trg_eco1,timed_endpoints,49512
skarn_trg_eco1,wire_length_um,2.61687e+06
