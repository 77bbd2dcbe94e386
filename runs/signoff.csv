name,figure,value
vru,bench_cycles,5148
vru,bench_flit_per_kcycle,606
vru,bench_input_flit_per_kcycle,1000
vru,bench_req_per_kcycle,1000
vru,bench_single_vault_req_per_kcycle,1000
vru,cell_area_um2,15161.3
vru,core_area_um2,34861.5
vru,die_area_um2,36595.9
vru,excepted_endpoints,584
vru,exceptions,7
vru,hold_slack_ns,0.0055
vru,max_delays_ns,10.709
vru,period_ns,0.709
vru,power_mw,95.3795
vru,setup_slack_ns,0.038688
vru,synth_cells,75934
vru,timed_endpoints,94740
vru,wire_length_um,630044
vru_eco3,bench_cycles,5148
vru_eco3,bench_flit_per_kcycle,606
vru_eco3,bench_input_flit_per_kcycle,1000
vru_eco3,bench_req_per_kcycle,1000
vru_eco3,bench_single_vault_req_per_kcycle,1000
vru_eco3,cell_area_um2,15047.1
vru_eco3,core_area_um2,34861.5
vru_eco3,die_area_um2,36595.9
vru_eco3,excepted_endpoints,584
vru_eco3,exceptions,7
vru_eco3,hold_slack_ns,0.007064
vru_eco3,max_delays_ns,11.509
vru_eco3,period_ns,0.709
vru_eco3,power_mw,93.6651
vru_eco3,setup_slack_ns,0.010544
vru_eco3,synth_cells,75782
vru_eco3,timed_endpoints,94734
vru_eco3,wire_length_um,627948
