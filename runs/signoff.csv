name,figure,value
btb_bank,bench_lookup_latency_cycles,6
btb_bank,bench_lookups_per_cycle,2
btb_bank,cell_area_um2,3809.03
btb_bank,core_area_um2,16710.1
btb_bank,die_area_um2,17876.9
btb_bank,excepted_endpoints,0
btb_bank,exceptions,3
btb_bank,hold_slack_ns,0.008455
btb_bank,period_ns,1.176
btb_bank,power_mw,28.5874
btb_bank,setup_slack_ns,0.018139
btb_bank,synth_cells,26088
btb_bank,timed_endpoints,13872
btb_bank,wire_length_um,188878
btb_bank_eco,bench_clear_sweep_cycles,4355
btb_bank_eco,bench_lookup_latency_cycles,6
btb_bank_eco,bench_lookups_per_cycle,2
btb_bank_eco,bench_sweep_cycles,8707
btb_bank_eco,cell_area_um2,3816.29
btb_bank_eco,core_area_um2,16710.1
btb_bank_eco,die_area_um2,17876.9
btb_bank_eco,eco_cells_added_moved,69
btb_bank_eco,excepted_endpoints,0
btb_bank_eco,exceptions,3
btb_bank_eco,hold_slack_ns,0.008485
btb_bank_eco,period_ns,1.176
btb_bank_eco,power_mw,28.6053
btb_bank_eco,setup_slack_ns,0.012589
btb_bank_eco,synth_cells,26332
btb_bank_eco,timed_endpoints,13896
btb_bank_eco,wire_length_um,190907
btb_top,bench_lookup_latency_cycles,6
btb_top,bench_lookups_per_cycle,2
btb_top,cell_area_um2,3429.38
btb_top,core_area_um2,148142
btb_top,die_area_um2,151688
btb_top,excepted_endpoints,1536
btb_top,exceptions,16
btb_top,hold_slack_ns,0.007718
btb_top,max_delays_ns,1.176
btb_top,period_ns,1.176
btb_top,power_mw,133.142
btb_top,setup_slack_ns,0.004557
btb_top,synth_cells,14248
btb_top,timed_endpoints,17368
btb_top,wire_length_um,376647
btb_top_eco,bench_clear_sweep_cycles,4355
btb_top_eco,bench_lookup_latency_cycles,6
btb_top_eco,bench_lookups_per_cycle,2
btb_top_eco,bench_sweep_cycles,8707
btb_top_eco,cell_area_um2,3429.38
btb_top_eco,core_area_um2,148142
btb_top_eco,die_area_um2,151688
btb_top_eco,excepted_endpoints,1536
btb_top_eco,exceptions,16
btb_top_eco,hold_slack_ns,0.007718
btb_top_eco,max_delays_ns,1.176
btb_top_eco,period_ns,1.176
btb_top_eco,power_mw,133.214
btb_top_eco,setup_slack_ns,0.005005
btb_top_eco,synth_cells,14248
btb_top_eco,timed_endpoints,17368
btb_top_eco,wire_length_um,376647
