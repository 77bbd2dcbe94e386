name,figure,value
vru,bench_cycles,5148
vru,bench_flit_per_kcycle,606
vru,bench_input_flit_per_kcycle,1000
vru,bench_req_per_kcycle,1000
vru,bench_single_vault_req_per_kcycle,1000
vru,cell_area_um2,15541.6
vru,core_area_um2,36011.6
vru,die_area_um2,37774
vru,excepted_endpoints,584
vru,exceptions,7
vru,hold_slack_ns,0.007882
vru,max_delays_ns,11.509
vru,period_ns,0.709
vru,power_mw,109.583
vru,setup_slack_ns,0.001132
vru,synth_cells,89039
vru,timed_endpoints,93904
vru,wire_length_um,653607
