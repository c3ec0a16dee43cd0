name,figure,value
dte_bank_group,bench_burst_interval_cycles,4
dte_bank_group,bench_burst_interval_cycles_mixed,4
dte_bank_group,bench_burst_interval_cycles_read,4
dte_bank_group,bench_burst_interval_cycles_write,4
dte_bank_group,cell_area_um2,5292.06
dte_bank_group,core_area_um2,20808.6
dte_bank_group,die_area_um2,22080.2
dte_bank_group,die_aspect,1.22129
dte_bank_group,excepted_endpoints,0
dte_bank_group,exceptions,4
dte_bank_group,hold_slack_ns,0.015093
dte_bank_group,period_ns,0.909
dte_bank_group,power_mw,60.9534
dte_bank_group,setup_slack_ns,0.041733
dte_bank_group,synth_cells,19453
dte_bank_group,timed_endpoints,33604
dte_bank_group,wire_length_um,393753
dte_bank_group_4800,bench_burst_interval_cycles,4
dte_bank_group_4800,bench_burst_interval_cycles_mixed,4
dte_bank_group_4800,bench_burst_interval_cycles_read,4
dte_bank_group_4800,bench_burst_interval_cycles_write,4
dte_bank_group_4800,cell_area_um2,5152.34
dte_bank_group_4800,core_area_um2,20808.6
dte_bank_group_4800,die_area_um2,22080.2
dte_bank_group_4800,die_aspect,1.22129
dte_bank_group_4800,excepted_endpoints,0
dte_bank_group_4800,exceptions,4
dte_bank_group_4800,hold_slack_ns,0.007758
dte_bank_group_4800,period_ns,0.833
dte_bank_group_4800,power_mw,66.7805
dte_bank_group_4800,setup_slack_ns,0.01232
dte_bank_group_4800,synth_cells,19453
dte_bank_group_4800,timed_endpoints,33604
dte_bank_group_4800,wire_length_um,389287
dte_top,bench_burst_interval_cycles,4
dte_top,bench_burst_interval_cycles_mixed,4
dte_top,bench_burst_interval_cycles_read,4
dte_top,bench_burst_interval_cycles_write,4
dte_top,cell_area_um2,5819.8
dte_top,core_area_um2,38407.4
dte_top,die_area_um2,231158
dte_top,die_aspect,2.1165
dte_top,excepted_endpoints,332
dte_top,exceptions,16
dte_top,hold_slack_ns,0.018465
dte_top,max_delays_ns,0.909
dte_top,period_ns,0.909
dte_top,power_mw,513.487
dte_top,setup_slack_ns,0.016724
dte_top,synth_cells,22532
dte_top,timed_endpoints,36330
dte_top,wire_length_um,1.01669e+06
dte_top_4800,bench_burst_interval_cycles,4
dte_top_4800,bench_burst_interval_cycles_mixed,4
dte_top_4800,bench_burst_interval_cycles_read,4
dte_top_4800,bench_burst_interval_cycles_write,4
dte_top_4800,cell_area_um2,5595.59
dte_top_4800,core_area_um2,38407.4
dte_top_4800,die_area_um2,231158
dte_top_4800,die_aspect,2.1165
dte_top_4800,excepted_endpoints,332
dte_top_4800,exceptions,16
dte_top_4800,hold_slack_ns,0.003086
dte_top_4800,max_delays_ns,0.833
dte_top_4800,period_ns,0.833
dte_top_4800,power_mw,562.436
dte_top_4800,setup_slack_ns,0.008529
dte_top_4800,synth_cells,22532
dte_top_4800,timed_endpoints,36330
dte_top_4800,wire_length_um,1.01525e+06
dte_top_eco1,bench_burst_interval_cycles,4
dte_top_eco1,bench_burst_interval_cycles_mixed,4
dte_top_eco1,bench_burst_interval_cycles_read,4
dte_top_eco1,bench_burst_interval_cycles_write,4
dte_top_eco1,cell_area_um2,5926.42
dte_top_eco1,core_area_um2,38407.4
dte_top_eco1,die_area_um2,231158
dte_top_eco1,die_aspect,2.1165
dte_top_eco1,excepted_endpoints,340
dte_top_eco1,exceptions,16
dte_top_eco1,hold_slack_ns,0.018446
dte_top_eco1,max_delays_ns,0.909
dte_top_eco1,period_ns,0.909
dte_top_eco1,power_mw,514.261
dte_top_eco1,setup_slack_ns,0.012251
dte_top_eco1,synth_cells,22617
dte_top_eco1,timed_endpoints,36590
dte_top_eco1,wire_length_um,1.02913e+06
