name,figure,value
atc_bank,bench_invalidation_cycles,1074
atc_bank,bench_latency_cycles,8
atc_bank,bench_lookups_per_cycle,1
atc_bank,cell_area_um2,2747.56
atc_bank,core_area_um2,15645.6
atc_bank,die_area_um2,15924.2
atc_bank,excepted_endpoints,0
atc_bank,exceptions,2
atc_bank,hold_slack_ns,0.014507
atc_bank,logic_power_mw,1.60823
atc_bank,period_ns,0.833
atc_bank,power_mw,29.5832
atc_bank,setup_slack_ns,0.021111
atc_bank,synth_cells,17080
atc_bank,timed_endpoints,14126
atc_bank,wire_length_um,188545
atc_top,bench_invalidation_cycles,1074
atc_top,bench_latency_cycles,8
atc_top,bench_lookups_per_cycle,1
atc_top,cell_area_um2,5627.01
atc_top,core_area_um2,82987
atc_top,die_area_um2,83622
atc_top,excepted_endpoints,48
atc_top,exceptions,4
atc_top,hold_slack_ns,0.010062
atc_top,logic_power_mw,12.6217
atc_top,period_ns,0.833
atc_top,power_mw,133.261
atc_top,setup_slack_ns,0.025248
atc_top,synth_cells,29092
atc_top,timed_endpoints,27028
atc_top,wire_length_um,466100
