name,figure,value
frb,bench_banks,5
frb,bench_insertions_per_cycle,5
frb,bench_latency_cycles,12
frb,cell_area_um2,9392.36
frb,core_area_um2,28349.2
frb,die_area_um2,29511
frb,excepted_endpoints,0
frb,exceptions,2
frb,hold_slack_ns,0.012136
frb,insertions_per_bank_cycle,1
frb,period_ns,0.9375
frb,power_mw,161.533
frb,setup_slack_ns,0.041113
frb,synth_cells,40823
frb,timed_endpoints,59376
frb,wire_length_um,389913
frb_eco1,bench_banks,5
frb_eco1,bench_insertions_per_cycle,5
frb_eco1,bench_latency_cycles,12
frb_eco1,cell_area_um2,9392.36
frb_eco1,core_area_um2,28349.2
frb_eco1,die_area_um2,29511
frb_eco1,excepted_endpoints,0
frb_eco1,exceptions,2
frb_eco1,hold_slack_ns,0.012136
frb_eco1,insertions_per_bank_cycle,1
frb_eco1,period_ns,0.9375
frb_eco1,power_mw,161.535
frb_eco1,setup_slack_ns,0.041113
frb_eco1,synth_cells,40511
frb_eco1,timed_endpoints,59380
frb_eco1,wire_length_um,390499
