name,figure,value
ddm-base,bench_drain_cycles,1585
ddm-base,cell_area_um2,857092
ddm-base,core_area_um2,2.9138e+06
ddm-base,die_area_um2,2.96672e+06
ddm-base,excepted_endpoints,3081
ddm-base,exceptions,62
ddm-base,hold_slack_ns,0.046641
ddm-base,max_delays_ns,22
ddm-base,period_ns,8.4268
ddm-base,power_mw,47.6968
ddm-base,setup_slack_ns,0.90236
ddm-base,synth_cells,36663
ddm-base,timed_endpoints,36455
ddm-base,wire_length_um,2.33977e+06
ddm-base-lp,bench_drain_cycles,1585
ddm-base-lp,cell_area_um2,864144
ddm-base-lp,core_area_um2,2.9138e+06
ddm-base-lp,die_area_um2,2.96672e+06
ddm-base-lp,excepted_endpoints,3091
ddm-base-lp,exceptions,62
ddm-base-lp,hold_slack_ns,0.036361
ddm-base-lp,max_delays_ns,22
ddm-base-lp,period_ns,8.4268
ddm-base-lp,power_mw,41.5909
ddm-base-lp,setup_slack_ns,1.03201
ddm-base-lp,synth_cells,36359
ddm-base-lp,timed_endpoints,36691
ddm-base-lp,wire_length_um,2.42147e+06
ddm-base-m1,bench_drain_cycles,1585
ddm-base-m1,cell_area_um2,857092
ddm-base-m1,core_area_um2,2.9138e+06
ddm-base-m1,die_area_um2,2.96672e+06
ddm-base-m1,excepted_endpoints,3081
ddm-base-m1,exceptions,62
ddm-base-m1,hold_slack_ns,0.014527
ddm-base-m1,max_delays_ns,22
ddm-base-m1,period_ns,8.4268
ddm-base-m1,power_mw,47.6979
ddm-base-m1,setup_slack_ns,0.90236
ddm-base-m1,synth_cells,36653
ddm-base-m1,timed_endpoints,36457
ddm-base-m1,wire_length_um,2.3454e+06
ddm-base-m2,bench_drain_cycles,1585
ddm-base-m2,cell_area_um2,857092
ddm-base-m2,core_area_um2,2.9138e+06
ddm-base-m2,die_area_um2,2.96672e+06
ddm-base-m2,excepted_endpoints,3089
ddm-base-m2,exceptions,62
ddm-base-m2,hold_slack_ns,0.007515
ddm-base-m2,max_delays_ns,22
ddm-base-m2,period_ns,8.4268
ddm-base-m2,power_mw,47.7002
ddm-base-m2,setup_slack_ns,0.902458
ddm-base-m2,synth_cells,36948
ddm-base-m2,timed_endpoints,36457
ddm-base-m2,wire_length_um,2.35283e+06
ddm-eco,bench_drain_cycles,1585
ddm-eco,cell_area_um2,857092
ddm-eco,core_area_um2,2.9138e+06
ddm-eco,die_area_um2,2.96672e+06
ddm-eco,eco_changed_pct,0
ddm-eco,excepted_endpoints,3081
ddm-eco,exceptions,62
ddm-eco,hold_slack_ns,0.046641
ddm-eco,max_delays_ns,22
ddm-eco,period_ns,8.1459
ddm-eco,power_mw,49.3231
ddm-eco,setup_slack_ns,0.621461
ddm-eco,synth_cells,36663
ddm-eco,timed_endpoints,36455
ddm-eco,wire_length_um,2.33977e+06
ddm-eco-lp,bench_drain_cycles,1585
ddm-eco-lp,cell_area_um2,864144
ddm-eco-lp,core_area_um2,2.9138e+06
ddm-eco-lp,die_area_um2,2.96672e+06
ddm-eco-lp,eco_changed_pct,0
ddm-eco-lp,excepted_endpoints,3091
ddm-eco-lp,exceptions,62
ddm-eco-lp,hold_slack_ns,0.036361
ddm-eco-lp,max_delays_ns,22
ddm-eco-lp,period_ns,8.1459
ddm-eco-lp,power_mw,43.0076
ddm-eco-lp,setup_slack_ns,0.75111
ddm-eco-lp,synth_cells,36359
ddm-eco-lp,timed_endpoints,36691
ddm-eco-lp,wire_length_um,2.42147e+06
ddm-eco-m1,bench_drain_cycles,1585
ddm-eco-m1,cell_area_um2,857092
ddm-eco-m1,core_area_um2,2.9138e+06
ddm-eco-m1,die_area_um2,2.96672e+06
ddm-eco-m1,excepted_endpoints,3081
ddm-eco-m1,exceptions,62
ddm-eco-m1,hold_slack_ns,0.014527
ddm-eco-m1,max_delays_ns,22
ddm-eco-m1,period_ns,8.1459
ddm-eco-m1,power_mw,49.3242
ddm-eco-m1,setup_slack_ns,0.621461
ddm-eco-m1,synth_cells,36653
ddm-eco-m1,timed_endpoints,36457
ddm-eco-m1,wire_length_um,2.3454e+06
ddm-eco-m2,bench_drain_cycles,1585
ddm-eco-m2,cell_area_um2,857092
ddm-eco-m2,core_area_um2,2.9138e+06
ddm-eco-m2,die_area_um2,2.96672e+06
ddm-eco-m2,excepted_endpoints,3089
ddm-eco-m2,exceptions,62
ddm-eco-m2,hold_slack_ns,0.007349
ddm-eco-m2,max_delays_ns,22
ddm-eco-m2,period_ns,8.1459
ddm-eco-m2,power_mw,49.327
ddm-eco-m2,setup_slack_ns,0.620635
ddm-eco-m2,synth_cells,36948
ddm-eco-m2,timed_endpoints,36457
ddm-eco-m2,wire_length_um,2.35281e+06
ddm-fast,bench_drain_cycles,1585
ddm-fast,cell_area_um2,857152
ddm-fast,core_area_um2,2.9138e+06
ddm-fast,die_area_um2,2.96672e+06
ddm-fast,eco_changed_pct,0.0207058
ddm-fast,excepted_endpoints,3081
ddm-fast,exceptions,62
ddm-fast,hold_slack_ns,0.046641
ddm-fast,max_delays_ns,22
ddm-fast,period_ns,7.6368
ddm-fast,power_mw,52.6014
ddm-fast,setup_slack_ns,0.314875
ddm-fast,synth_cells,36663
ddm-fast,timed_endpoints,36455
ddm-fast,wire_length_um,2.33984e+06
ddm-fast-m1,bench_drain_cycles,1585
ddm-fast-m1,cell_area_um2,857152
ddm-fast-m1,core_area_um2,2.9138e+06
ddm-fast-m1,die_area_um2,2.96672e+06
ddm-fast-m1,excepted_endpoints,3081
ddm-fast-m1,exceptions,62
ddm-fast-m1,hold_slack_ns,0.014527
ddm-fast-m1,max_delays_ns,22
ddm-fast-m1,period_ns,7.6368
ddm-fast-m1,power_mw,52.6025
ddm-fast-m1,setup_slack_ns,0.314875
ddm-fast-m1,synth_cells,36653
ddm-fast-m1,timed_endpoints,36457
ddm-fast-m1,wire_length_um,2.34547e+06
ddm-fast-m2,bench_drain_cycles,1585
ddm-fast-m2,cell_area_um2,857152
ddm-fast-m2,core_area_um2,2.9138e+06
ddm-fast-m2,die_area_um2,2.96672e+06
ddm-fast-m2,excepted_endpoints,3089
ddm-fast-m2,exceptions,62
ddm-fast-m2,hold_slack_ns,0.007393
ddm-fast-m2,max_delays_ns,22
ddm-fast-m2,period_ns,7.6368
ddm-fast-m2,power_mw,52.6049
ddm-fast-m2,setup_slack_ns,0.32389
ddm-fast-m2,synth_cells,36948
ddm-fast-m2,timed_endpoints,36457
ddm-fast-m2,wire_length_um,2.35288e+06
ddm64-base,bench_drain_cycles,2097
ddm64-base,cell_area_um2,998256
ddm64-base,core_area_um2,3.13411e+06
ddm64-base,die_area_um2,3.18899e+06
ddm64-base,excepted_endpoints,3109
ddm64-base,exceptions,62
ddm64-base,hold_slack_ns,0.047846
ddm64-base,max_delays_ns,22
ddm64-base,period_ns,8.4268
ddm64-base,power_mw,60.6615
ddm64-base,setup_slack_ns,0.482352
ddm64-base,synth_cells,43133
ddm64-base,timed_endpoints,41849
ddm64-base,wire_length_um,2.70782e+06
ddm64-base-m2,bench_drain_cycles,2097
ddm64-base-m2,cell_area_um2,998256
ddm64-base-m2,core_area_um2,3.13411e+06
ddm64-base-m2,die_area_um2,3.18899e+06
ddm64-base-m2,excepted_endpoints,3117
ddm64-base-m2,exceptions,62
ddm64-base-m2,hold_slack_ns,0.047684
ddm64-base-m2,max_delays_ns,22
ddm64-base-m2,period_ns,8.4268
ddm64-base-m2,power_mw,60.6684
ddm64-base-m2,setup_slack_ns,0.482352
ddm64-base-m2,synth_cells,43146
ddm64-base-m2,timed_endpoints,41849
ddm64-base-m2,wire_length_um,2.72163e+06
ddm64-eco,bench_drain_cycles,2097
ddm64-eco,cell_area_um2,998256
ddm64-eco,core_area_um2,3.13411e+06
ddm64-eco,die_area_um2,3.18899e+06
ddm64-eco,eco_changed_pct,0
ddm64-eco,excepted_endpoints,3109
ddm64-eco,exceptions,62
ddm64-eco,hold_slack_ns,0.047846
ddm64-eco,max_delays_ns,22
ddm64-eco,period_ns,8.1459
ddm64-eco,power_mw,62.7309
ddm64-eco,setup_slack_ns,0.201452
ddm64-eco,synth_cells,43133
ddm64-eco,timed_endpoints,41849
ddm64-eco,wire_length_um,2.70782e+06
ddm64-eco-m2,bench_drain_cycles,2097
ddm64-eco-m2,cell_area_um2,998256
ddm64-eco-m2,core_area_um2,3.13411e+06
ddm64-eco-m2,die_area_um2,3.18899e+06
ddm64-eco-m2,excepted_endpoints,3117
ddm64-eco-m2,exceptions,62
ddm64-eco-m2,hold_slack_ns,0.047591
ddm64-eco-m2,max_delays_ns,22
ddm64-eco-m2,period_ns,8.1459
ddm64-eco-m2,power_mw,62.7383
ddm64-eco-m2,setup_slack_ns,0.201452
ddm64-eco-m2,synth_cells,43146
ddm64-eco-m2,timed_endpoints,41849
ddm64-eco-m2,wire_length_um,2.72164e+06
