name,figure,value
atc_bank,bench_invalidation_cycles,1074
atc_bank,bench_latency_cycles,8
atc_bank,bench_lookups_per_cycle,1
atc_bank,cell_area_um2,2799.8
atc_bank,core_area_um2,15645.6
atc_bank,die_area_um2,15924.2
atc_bank,excepted_endpoints,0
atc_bank,exceptions,2
atc_bank,hold_slack_ns,0.009952
atc_bank,period_ns,0.943
atc_bank,power_mw,32.4447
atc_bank,setup_slack_ns,0.056008
atc_bank,synth_cells,17664
atc_bank,timed_endpoints,14054
atc_bank,wire_length_um,171011
