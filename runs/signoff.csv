name,figure,value
atc_bank,bench_invalidation_cycles,1074
atc_bank,bench_latency_cycles,8
atc_bank,bench_lookups_per_cycle,1
atc_bank,cell_area_um2,2802.28
atc_bank,core_area_um2,15645.6
atc_bank,die_area_um2,15924.2
atc_bank,excepted_endpoints,0
atc_bank,exceptions,2
atc_bank,hold_slack_ns,0.014984
atc_bank,period_ns,0.943
atc_bank,power_mw,32.5731
atc_bank,setup_slack_ns,0.025632
atc_bank,synth_cells,17602
atc_bank,timed_endpoints,14054
atc_bank,wire_length_um,179040
atc_top,bench_invalidation_cycles,1074
atc_top,bench_latency_cycles,8
atc_top,bench_lookups_per_cycle,1
atc_top,cell_area_um2,5496.43
atc_top,core_area_um2,82987
atc_top,die_area_um2,83622
atc_top,excepted_endpoints,48
atc_top,exceptions,4
atc_top,hold_slack_ns,0.014815
atc_top,period_ns,0.943
atc_top,power_mw,154.984
atc_top,setup_slack_ns,0.014176
atc_top,synth_cells,28624
atc_top,timed_endpoints,26886
atc_top,wire_length_um,483150
atc_top_eco,bench_invalidation_cycles,1074
atc_top_eco,bench_latency_cycles,8
atc_top_eco,bench_lookups_per_cycle,1
atc_top_eco,cell_area_um2,5512.63
atc_top_eco,core_area_um2,82987
atc_top_eco,die_area_um2,83622
atc_top_eco,excepted_endpoints,48
atc_top_eco,exceptions,4
atc_top_eco,hold_slack_ns,0.014711
atc_top_eco,period_ns,0.943
atc_top_eco,power_mw,154.967
atc_top_eco,setup_slack_ns,0.015988
atc_top_eco,synth_cells,28728
atc_top_eco,timed_endpoints,27020
atc_top_eco,wire_length_um,490537
