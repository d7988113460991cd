name,figure,value
stlb,bench_lookup_latency_cycles,6
stlb,bench_lookups_per_kcycle,1566
stlb,bench_sweep_cycles,251
stlb,cell_area_um2,1268.04
stlb,core_area_um2,75386.6
stlb,die_area_um2,75547.9
stlb,excepted_endpoints,152
stlb,exceptions,23
stlb,hold_slack_ns,0.005423
stlb,max_delays_ns,1.111
stlb,period_ns,1.111
stlb,power_mw,247.452
stlb,setup_slack_ns,0.062197
stlb,synth_cells,5318
stlb,timed_endpoints,8946
stlb,wire_length_um,239976
stlb_bank,bench_lookup_latency_cycles,6
stlb_bank,bench_lookups_per_kcycle,1566
stlb_bank,bench_sweep_cycles,251
stlb_bank,cell_area_um2,2367.21
stlb_bank,core_area_um2,14678
stlb_bank,die_area_um2,15153.9
stlb_bank,excepted_endpoints,0
stlb_bank,exceptions,2
stlb_bank,hold_slack_ns,0.006622
stlb_bank,period_ns,1.111
stlb_bank,power_mw,60.6654
stlb_bank,setup_slack_ns,0.044513
stlb_bank,synth_cells,14008
stlb_bank,timed_endpoints,13026
stlb_bank,wire_length_um,168874
