name,figure,value
stlb,bench_lookup_latency_cycles,6
stlb,bench_lookups_per_kcycle,1566
stlb,bench_sweep_cycles,251
stlb,cell_area_um2,1325.56
stlb,core_area_um2,75386.6
stlb,die_area_um2,75547.9
stlb,excepted_endpoints,156
stlb,exceptions,23
stlb,hold_slack_ns,0.008288
stlb,max_delays_ns,1.111
stlb,period_ns,1.111
stlb,power_mw,249.495
stlb,setup_slack_ns,0.036726
stlb,synth_cells,5297
stlb,timed_endpoints,8974
stlb,wire_length_um,235403
stlb_bank,bench_lookup_latency_cycles,6
stlb_bank,bench_lookups_per_kcycle,1566
stlb_bank,bench_sweep_cycles,251
stlb_bank,cell_area_um2,2451.03
stlb_bank,core_area_um2,14678
stlb_bank,die_area_um2,15153.9
stlb_bank,excepted_endpoints,0
stlb_bank,exceptions,2
stlb_bank,hold_slack_ns,0.001271
stlb_bank,period_ns,1.111
stlb_bank,power_mw,60.9535
stlb_bank,setup_slack_ns,0.039682
stlb_bank,synth_cells,14152
stlb_bank,timed_endpoints,13020
stlb_bank,wire_length_um,170638
stlb_eco1,bench_lookup_latency_cycles,6
stlb_eco1,bench_lookups_per_kcycle,1566
stlb_eco1,bench_sweep_cycles,251
stlb_eco1,cell_area_um2,1303.98
stlb_eco1,core_area_um2,75386.6
stlb_eco1,die_area_um2,75547.9
stlb_eco1,excepted_endpoints,156
stlb_eco1,exceptions,23
stlb_eco1,hold_slack_ns,0.007632
stlb_eco1,max_delays_ns,1.111
stlb_eco1,period_ns,1.111
stlb_eco1,power_mw,248.838
stlb_eco1,setup_slack_ns,0.008446
stlb_eco1,synth_cells,5276
stlb_eco1,timed_endpoints,8948
stlb_eco1,wire_length_um,238454
