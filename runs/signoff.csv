name,figure,value
ilminster_rfe,bench_descriptors_per_kcycle,250
ilminster_rfe,bench_mbist_cycles,2566
ilminster_rfe,bench_payload_beats_per_kcycle,1000
ilminster_rfe,cell_area_um2,14820.9
ilminster_rfe,core_area_um2,63263.9
ilminster_rfe,die_area_um2,65474.4
ilminster_rfe,excepted_endpoints,0
ilminster_rfe,exceptions,2
ilminster_rfe,hold_slack_ns,0.004917
ilminster_rfe,period_ns,1.0666
ilminster_rfe,power_mw,122.065
ilminster_rfe,setup_slack_ns,0.072356
ilminster_rfe,synth_cells,76007
ilminster_rfe,timed_endpoints,164298
ilminster_rfe,wire_length_um,1.2757e+06
ilminster_rfe-1_1,bench_descriptors_per_kcycle,250
ilminster_rfe-1_1,bench_mbist_cycles,2566
ilminster_rfe-1_1,bench_payload_beats_per_kcycle,1000
ilminster_rfe-1_1,cell_area_um2,14850.2
ilminster_rfe-1_1,core_area_um2,63263.9
ilminster_rfe-1_1,die_area_um2,65474.4
ilminster_rfe-1_1,excepted_endpoints,0
ilminster_rfe-1_1,exceptions,2
ilminster_rfe-1_1,hold_slack_ns,0.00589
ilminster_rfe-1_1,period_ns,1.0666
ilminster_rfe-1_1,power_mw,122.139
ilminster_rfe-1_1,setup_slack_ns,0.053997
ilminster_rfe-1_1,synth_cells,75940
ilminster_rfe-1_1,timed_endpoints,164316
ilminster_rfe-1_1,wire_length_um,1.28418e+06
ilminster_rfe_compact,bench_descriptors_per_kcycle,250
ilminster_rfe_compact,bench_mbist_cycles,2566
ilminster_rfe_compact,bench_payload_beats_per_kcycle,1000
ilminster_rfe_compact,cell_area_um2,14982.1
ilminster_rfe_compact,core_area_um2,50369.6
ilminster_rfe_compact,die_area_um2,52344.8
ilminster_rfe_compact,excepted_endpoints,0
ilminster_rfe_compact,exceptions,2
ilminster_rfe_compact,hold_slack_ns,0.006174
ilminster_rfe_compact,period_ns,1.0666
ilminster_rfe_compact,power_mw,123.214
ilminster_rfe_compact,setup_slack_ns,0.035631
ilminster_rfe_compact,synth_cells,75940
ilminster_rfe_compact,timed_endpoints,164316
ilminster_rfe_compact,wire_length_um,1.3568e+06
ilminster_rfe_fast,bench_descriptors_per_kcycle,250
ilminster_rfe_fast,bench_mbist_cycles,2566
ilminster_rfe_fast,bench_payload_beats_per_kcycle,1000
ilminster_rfe_fast,cell_area_um2,15044.8
ilminster_rfe_fast,core_area_um2,63263.9
ilminster_rfe_fast,die_area_um2,65474.4
ilminster_rfe_fast,excepted_endpoints,0
ilminster_rfe_fast,exceptions,2
ilminster_rfe_fast,hold_slack_ns,0.007801
ilminster_rfe_fast,period_ns,1
ilminster_rfe_fast,power_mw,131.122
ilminster_rfe_fast,setup_slack_ns,0.01427
ilminster_rfe_fast,synth_cells,76049
ilminster_rfe_fast,timed_endpoints,164316
ilminster_rfe_fast,wire_length_um,1.32149e+06
