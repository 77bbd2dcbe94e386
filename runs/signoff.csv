name,figure,value
vru,bench_cycles,5148
vru,bench_flit_per_kcycle,606
vru,bench_input_flit_per_kcycle,1000
vru,bench_req_per_kcycle,1000
vru,bench_single_vault_req_per_kcycle,1000
vru,cell_area_um2,15559
vru,core_area_um2,36011.6
vru,die_area_um2,37774
vru,excepted_endpoints,584
vru,exceptions,7
vru,hold_slack_ns,0.0067
vru,max_delays_ns,11.509
vru,period_ns,0.709
vru,power_mw,303.598
vru,setup_slack_ns,0.044734
vru,synth_cells,88911
vru,timed_endpoints,93800
vru,wire_length_um,671616
vru_eco1,bench_cycles,5148
vru_eco1,bench_flit_per_kcycle,606
vru_eco1,bench_input_flit_per_kcycle,1000
vru_eco1,bench_req_per_kcycle,1000
vru_eco1,bench_single_vault_req_per_kcycle,1000
vru_eco1,cell_area_um2,15571.4
vru_eco1,core_area_um2,36011.6
vru_eco1,die_area_um2,37774
vru_eco1,excepted_endpoints,584
vru_eco1,exceptions,7
vru_eco1,hold_slack_ns,0.006608
vru_eco1,max_delays_ns,11.509
vru_eco1,period_ns,0.709
vru_eco1,power_mw,303.519
vru_eco1,setup_slack_ns,0.028963
vru_eco1,synth_cells,89100
vru_eco1,timed_endpoints,93800
vru_eco1,wire_length_um,671304
vru_eco2,bench_cycles,5148
vru_eco2,bench_flit_per_kcycle,606
vru_eco2,bench_input_flit_per_kcycle,1000
vru_eco2,bench_req_per_kcycle,1000
vru_eco2,bench_single_vault_req_per_kcycle,1000
vru_eco2,cell_area_um2,15571.4
vru_eco2,core_area_um2,36011.6
vru_eco2,die_area_um2,37774
vru_eco2,excepted_endpoints,584
vru_eco2,exceptions,7
vru_eco2,hold_slack_ns,0.006527
vru_eco2,max_delays_ns,11.509
vru_eco2,period_ns,0.709
vru_eco2,power_mw,303.523
vru_eco2,setup_slack_ns,0.028963
vru_eco2,synth_cells,89190
vru_eco2,timed_endpoints,93800
vru_eco2,wire_length_um,671507
