name,figure,value
burgee_pf,bench_candidates_per_kcycle,2000
burgee_pf,bench_duplicate_candidates,0
burgee_pf,bench_updates_per_kcycle,1000
burgee_pf,cell_area_um2,8698.21
burgee_pf,core_area_um2,34180.2
burgee_pf,die_area_um2,37645.8
burgee_pf,excepted_endpoints,8
burgee_pf,exceptions,3
burgee_pf,hold_slack_ns,0.007878
burgee_pf,max_delays_ns,0.909
burgee_pf,period_ns,0.909
burgee_pf,power_mw,251.498
burgee_pf,setup_slack_ns,0.031415
burgee_pf,synth_cells,42099
burgee_pf,timed_endpoints,66281
burgee_pf,wire_length_um,437667
