name,figure,value
stlb_bank,bench_lookup_latency_cycles,6
stlb_bank,bench_lookups_per_kcycle,1571
stlb_bank,bench_sweep_cycles,250
stlb_bank,cell_area_um2,2367.21
stlb_bank,core_area_um2,14678
stlb_bank,die_area_um2,15153.9
stlb_bank,excepted_endpoints,0
stlb_bank,exceptions,2
stlb_bank,hold_slack_ns,0.006622
stlb_bank,period_ns,1.111
stlb_bank,power_mw,60.7239
stlb_bank,setup_slack_ns,0.044513
stlb_bank,synth_cells,14008
stlb_bank,timed_endpoints,13026
stlb_bank,wire_length_um,168874
