name,figure,value
burgee_pf,bench_bank_worst_wait,7
burgee_pf,bench_candidates_per_kcycle,2000
burgee_pf,bench_chain_worst_step,32
burgee_pf,bench_duplicate_candidates,0
burgee_pf,bench_stride_candidates_per_kcycle,2000
burgee_pf,bench_updates_per_kcycle,1000
burgee_pf,cell_area_um2,10180.9
burgee_pf,core_area_um2,39191.5
burgee_pf,die_area_um2,40928
burgee_pf,excepted_endpoints,8
burgee_pf,exceptions,3
burgee_pf,hold_slack_ns,0.006145
burgee_pf,max_delays_ns,0.909
burgee_pf,period_ns,0.909
burgee_pf,power_mw,264.396
burgee_pf,setup_slack_ns,0.051141
burgee_pf,synth_cells,49992
burgee_pf,timed_endpoints,79617
burgee_pf,wire_length_um,548149
burgee_pf_1_2,bench_bank_worst_wait,7
burgee_pf_1_2,bench_candidates_per_kcycle,2000
burgee_pf_1_2,bench_chain_worst_step,32
burgee_pf_1_2,bench_duplicate_candidates,0
burgee_pf_1_2,bench_stride_candidates_per_kcycle,2000
burgee_pf_1_2,bench_updates_per_kcycle,1000
burgee_pf_1_2,cell_area_um2,10295.3
burgee_pf_1_2,core_area_um2,39191.5
burgee_pf_1_2,die_area_um2,40928
burgee_pf_1_2,excepted_endpoints,8
burgee_pf_1_2,exceptions,3
burgee_pf_1_2,hold_slack_ns,0.005791
burgee_pf_1_2,max_delays_ns,0.909
burgee_pf_1_2,period_ns,0.909
burgee_pf_1_2,power_mw,264.401
burgee_pf_1_2,setup_slack_ns,0.050548
burgee_pf_1_2,synth_cells,49947
burgee_pf_1_2,timed_endpoints,79617
burgee_pf_1_2,wire_length_um,549641
burgee_pf_1_3,bench_bank_worst_wait,7
burgee_pf_1_3,bench_candidates_per_kcycle,2000
burgee_pf_1_3,bench_chain_worst_step,32
burgee_pf_1_3,bench_duplicate_candidates,0
burgee_pf_1_3,bench_stride_candidates_per_kcycle,2000
burgee_pf_1_3,bench_updates_per_kcycle,1000
burgee_pf_1_3,cell_area_um2,10295.3
burgee_pf_1_3,core_area_um2,39191.5
burgee_pf_1_3,die_area_um2,40928
burgee_pf_1_3,excepted_endpoints,8
burgee_pf_1_3,exceptions,3
burgee_pf_1_3,hold_slack_ns,0.005633
burgee_pf_1_3,max_delays_ns,0.909
burgee_pf_1_3,period_ns,0.909
burgee_pf_1_3,power_mw,264.403
burgee_pf_1_3,setup_slack_ns,0.0389
burgee_pf_1_3,synth_cells,50224
burgee_pf_1_3,timed_endpoints,79622
burgee_pf_1_3,wire_length_um,549753
burgee_pf_2_0,bench_bank_worst_wait,7
burgee_pf_2_0,bench_candidates_per_kcycle,2000
burgee_pf_2_0,bench_chain_worst_step,32
burgee_pf_2_0,bench_duplicate_candidates,0
burgee_pf_2_0,bench_stride_candidates_per_kcycle,2000
burgee_pf_2_0,bench_updates_per_kcycle,1000
burgee_pf_2_0,cell_area_um2,10398.8
burgee_pf_2_0,core_area_um2,33494.9
burgee_pf_2_0,die_area_um2,36733.2
burgee_pf_2_0,die_aspect,1.2
burgee_pf_2_0,excepted_endpoints,8
burgee_pf_2_0,exceptions,3
burgee_pf_2_0,hold_slack_ns,0.005694
burgee_pf_2_0,max_delays_ns,0.909
burgee_pf_2_0,period_ns,0.909
burgee_pf_2_0,power_mw,264.29
burgee_pf_2_0,setup_slack_ns,0.025551
burgee_pf_2_0,synth_cells,50224
burgee_pf_2_0,timed_endpoints,79622
burgee_pf_2_0,wire_length_um,578405
burgee_pf_3_0,bench_bank_worst_wait,7
burgee_pf_3_0,bench_candidates_per_kcycle,2000
burgee_pf_3_0,bench_chain_worst_step,32
burgee_pf_3_0,bench_duplicate_candidates,0
burgee_pf_3_0,bench_stride_candidates_per_kcycle,2000
burgee_pf_3_0,bench_updates_per_kcycle,1000
burgee_pf_3_0,cell_area_um2,10351.8
burgee_pf_3_0,core_area_um2,33494.9
burgee_pf_3_0,die_area_um2,36733.2
burgee_pf_3_0,die_aspect,1.2
burgee_pf_3_0,excepted_endpoints,8
burgee_pf_3_0,exceptions,3
burgee_pf_3_0,hold_slack_ns,0.008783
burgee_pf_3_0,max_delays_ns,0.833
burgee_pf_3_0,period_ns,0.833
burgee_pf_3_0,power_mw,288.227
burgee_pf_3_0,setup_slack_ns,0.012389
burgee_pf_3_0,synth_cells,49794
burgee_pf_3_0,timed_endpoints,79622
burgee_pf_3_0,wire_length_um,576016
burgee_pf_3_1,bench_bank_worst_wait,7
burgee_pf_3_1,bench_candidates_per_kcycle,2000
burgee_pf_3_1,bench_chain_worst_step,32
burgee_pf_3_1,bench_duplicate_candidates,0
burgee_pf_3_1,bench_stride_candidates_per_kcycle,2000
burgee_pf_3_1,bench_updates_per_kcycle,1000
burgee_pf_3_1,cell_area_um2,10512.3
burgee_pf_3_1,core_area_um2,33494.9
burgee_pf_3_1,die_area_um2,36733.2
burgee_pf_3_1,die_aspect,1.2
burgee_pf_3_1,excepted_endpoints,8
burgee_pf_3_1,exceptions,3
burgee_pf_3_1,hold_slack_ns,0.008666
burgee_pf_3_1,max_delays_ns,0.833
burgee_pf_3_1,period_ns,0.833
burgee_pf_3_1,power_mw,288.762
burgee_pf_3_1,setup_slack_ns,0.040102
burgee_pf_3_1,synth_cells,51354
burgee_pf_3_1,timed_endpoints,79622
burgee_pf_3_1,wire_length_um,595527
burgee_pf_eco,bench_bank_worst_wait,7
burgee_pf_eco,bench_candidates_per_kcycle,2000
burgee_pf_eco,bench_chain_worst_step,32
burgee_pf_eco,bench_duplicate_candidates,0
burgee_pf_eco,bench_stride_candidates_per_kcycle,2000
burgee_pf_eco,bench_updates_per_kcycle,1000
burgee_pf_eco,cell_area_um2,10180.6
burgee_pf_eco,core_area_um2,39191.5
burgee_pf_eco,die_area_um2,40928
burgee_pf_eco,excepted_endpoints,8
burgee_pf_eco,exceptions,3
burgee_pf_eco,hold_slack_ns,0.005362
burgee_pf_eco,max_delays_ns,0.909
burgee_pf_eco,period_ns,0.909
burgee_pf_eco,power_mw,264.396
burgee_pf_eco,setup_slack_ns,0.049038
burgee_pf_eco,synth_cells,49774
burgee_pf_eco,timed_endpoints,79617
burgee_pf_eco,wire_length_um,548363
