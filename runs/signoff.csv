name,figure,value
frb,bench_banks,5
frb,bench_insertions_per_cycle,5
frb,bench_latency_cycles,12
frb,cell_area_um2,9252.19
frb,core_area_um2,28349.2
frb,die_area_um2,29511
frb,excepted_endpoints,0
frb,exceptions,2
frb,hold_slack_ns,0.011891
frb,insertions_per_bank_cycle,1
frb,period_ns,0.9375
frb,power_mw,161.201
frb,setup_slack_ns,0.037714
frb,synth_cells,40823
frb,timed_endpoints,59376
frb,wire_length_um,383791
