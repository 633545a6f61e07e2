name,figure,value
shakuhachi,bench_insert_throughput_pct,100
shakuhachi,bench_insert_to_result_cycles,7
shakuhachi,bench_probe_throughput_pct,100
shakuhachi,bench_probe_to_squash_cycles,8
shakuhachi,cell_area_um2,2409.08
shakuhachi,core_area_um2,50413.7
shakuhachi,die_area_um2,52403.1
shakuhachi,excepted_endpoints,276
shakuhachi,exceptions,16
shakuhachi,hold_slack_ns,0.013277
shakuhachi,max_delays_ns,1.176
shakuhachi,period_ns,1.176
shakuhachi,power_mw,223.402
shakuhachi,setup_slack_ns,0.048353
shakuhachi,synth_cells,10486
shakuhachi,timed_endpoints,10478
shakuhachi,wire_length_um,129820
shakuhachi_bank,bench_insert_throughput_pct,100
shakuhachi_bank,bench_insert_to_result_cycles,7
shakuhachi_bank,bench_probe_throughput_pct,100
shakuhachi_bank,bench_probe_to_squash_cycles,8
shakuhachi_bank,cell_area_um2,3815.63
shakuhachi_bank,core_area_um2,10376.3
shakuhachi_bank,die_area_um2,10827
shakuhachi_bank,excepted_endpoints,0
shakuhachi_bank,exceptions,4
shakuhachi_bank,hold_slack_ns,0.012126
shakuhachi_bank,period_ns,1.176
shakuhachi_bank,power_mw,59.0058
shakuhachi_bank,setup_slack_ns,0.09918
shakuhachi_bank,synth_cells,21583
shakuhachi_bank,timed_endpoints,17202
shakuhachi_bank,wire_length_um,177067
shakuhachi_bank-SS,bench_insert_throughput_pct,100
shakuhachi_bank-SS,bench_insert_to_result_cycles,7
shakuhachi_bank-SS,bench_probe_throughput_pct,100
shakuhachi_bank-SS,bench_probe_to_squash_cycles,8
shakuhachi_bank-SS,cell_area_um2,3815.63
shakuhachi_bank-SS,core_area_um2,10376.3
shakuhachi_bank-SS,die_area_um2,10827
shakuhachi_bank-SS,excepted_endpoints,0
shakuhachi_bank-SS,exceptions,4
shakuhachi_bank-SS,hold_slack_ns,0.012126
shakuhachi_bank-SS,period_ns,1.176
shakuhachi_bank-SS,power_mw,54.5397
shakuhachi_bank-SS,setup_slack_ns,0.09918
shakuhachi_bank-SS,synth_cells,21583
shakuhachi_bank-SS,timed_endpoints,17202
shakuhachi_bank-SS,wire_length_um,177067
shakuhachi_eco,bench_insert_throughput_pct,100
shakuhachi_eco,bench_insert_to_result_cycles,7
shakuhachi_eco,bench_probe_throughput_pct,100
shakuhachi_eco,bench_probe_to_squash_cycles,8
shakuhachi_eco,cell_area_um2,2239.07
shakuhachi_eco,core_area_um2,50413.7
shakuhachi_eco,die_area_um2,52403.1
shakuhachi_eco,excepted_endpoints,276
shakuhachi_eco,exceptions,16
shakuhachi_eco,hold_slack_ns,0.011247
shakuhachi_eco,max_delays_ns,1.176
shakuhachi_eco,period_ns,1.176
shakuhachi_eco,power_mw,223.302
shakuhachi_eco,setup_slack_ns,0.044554
shakuhachi_eco,synth_cells,10220
shakuhachi_eco,timed_endpoints,10190
shakuhachi_eco,wire_length_um,135866
