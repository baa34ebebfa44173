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
atc_top,bench_invalidation_cycles,1074
atc_top,bench_latency_cycles,8
atc_top,bench_lookups_per_cycle,1
atc_top,cell_area_um2,5333.47
atc_top,core_area_um2,82987
atc_top,die_area_um2,83622
atc_top,excepted_endpoints,32
atc_top,exceptions,3
atc_top,hold_slack_ns,0.015796
atc_top,period_ns,0.943
atc_top,power_mw,154.221
atc_top,setup_slack_ns,0.028533
atc_top,synth_cells,29056
atc_top,timed_endpoints,26886
atc_top,wire_length_um,448254
