name,figure,value
btb_bank,bench_lookup_latency_cycles,6
btb_bank,bench_lookups_per_cycle,2
btb_bank,cell_area_um2,3579.62
btb_bank,core_area_um2,16710.1
btb_bank,die_area_um2,17876.9
btb_bank,excepted_endpoints,0
btb_bank,exceptions,4
btb_bank,hold_slack_ns,0.002194
btb_bank,period_ns,1.176
btb_bank,power_mw,28.5517
btb_bank,setup_slack_ns,0.063379
btb_bank,synth_cells,26088
btb_bank,timed_endpoints,13854
btb_bank,wire_length_um,182851
