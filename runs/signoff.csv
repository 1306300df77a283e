name,figure,value
pjc,bench_words_per_cycle,1
pjc,cell_area_um2,9048.14
pjc,core_area_um2,16459.7
pjc,die_area_um2,17053.4
pjc,excepted_endpoints,584
pjc,exceptions,10
pjc,hold_slack_ns,0.009476
pjc,max_delays_ns,0.678
pjc,period_ns,0.678
pjc,power_mw,52.6997
pjc,setup_slack_ns,0.018327
pjc,synth_cells,55244
pjc,timed_endpoints,56854
pjc,wire_length_um,317904
pjc-freeze,bench_words_per_cycle,1
pjc-freeze,cell_area_um2,9093.34
pjc-freeze,core_area_um2,16459.7
pjc-freeze,die_area_um2,17053.4
pjc-freeze,excepted_endpoints,590
pjc-freeze,exceptions,10
pjc-freeze,hold_slack_ns,0.009596
pjc-freeze,max_delays_ns,0.678
pjc-freeze,period_ns,0.678
pjc-freeze,power_mw,52.7389
pjc-freeze,setup_slack_ns,0.017742
pjc-freeze,synth_cells,55702
pjc-freeze,timed_endpoints,56962
pjc-freeze,wire_length_um,328208
pjc3,bench_words_per_cycle,1
pjc3,cell_area_um2,7755.98
pjc3,core_area_um2,14010.8
pjc3,die_area_um2,14559
pjc3,excepted_endpoints,566
pjc3,exceptions,10
pjc3,hold_slack_ns,0.008584
pjc3,max_delays_ns,0.678
pjc3,period_ns,0.678
pjc3,power_mw,45.7566
pjc3,setup_slack_ns,0.024144
pjc3,synth_cells,47392
pjc3,timed_endpoints,48373
pjc3,wire_length_um,264185
pjc3_56g,bench_words_per_cycle,1
pjc3_56g,cell_area_um2,7820.58
pjc3_56g,core_area_um2,14010.8
pjc3_56g,die_area_um2,14559
pjc3_56g,excepted_endpoints,566
pjc3_56g,exceptions,10
pjc3_56g,hold_slack_ns,0.006496
pjc3_56g,max_delays_ns,0.64
pjc3_56g,period_ns,0.64
pjc3_56g,power_mw,47.277
pjc3_56g,setup_slack_ns,0.008832
pjc3_56g,synth_cells,48433
pjc3_56g,timed_endpoints,48373
pjc3_56g,wire_length_um,264838
pjc3_compact,bench_words_per_cycle,1
pjc3_compact,cell_area_um2,7898.77
pjc3_compact,core_area_um2,12430.9
pjc3_compact,die_area_um2,12947.6
pjc3_compact,excepted_endpoints,566
pjc3_compact,exceptions,10
pjc3_compact,hold_slack_ns,0.00546
pjc3_compact,max_delays_ns,0.678
pjc3_compact,period_ns,0.678
pjc3_compact,power_mw,45.4637
pjc3_compact,setup_slack_ns,0.009491
pjc3_compact,synth_cells,46869
pjc3_compact,timed_endpoints,49861
pjc3_compact,wire_length_um,259698
pjc3_compact_predoff,bench_words_per_cycle,1
pjc3_compact_predoff,cell_area_um2,7898.77
pjc3_compact_predoff,core_area_um2,12430.9
pjc3_compact_predoff,die_area_um2,12947.6
pjc3_compact_predoff,excepted_endpoints,578
pjc3_compact_predoff,exceptions,10
pjc3_compact_predoff,hold_slack_ns,0.005513
pjc3_compact_predoff,max_delays_ns,0.678
pjc3_compact_predoff,period_ns,0.678
pjc3_compact_predoff,power_mw,45.4699
pjc3_compact_predoff,setup_slack_ns,0.009491
pjc3_compact_predoff,synth_cells,47216
pjc3_compact_predoff,timed_endpoints,49867
pjc3_compact_predoff,wire_length_um,260040
pjc3_lp,bench_words_per_cycle,1
pjc3_lp,cell_area_um2,7692.98
pjc3_lp,core_area_um2,14010.8
pjc3_lp,die_area_um2,14559
pjc3_lp,excepted_endpoints,566
pjc3_lp,exceptions,10
pjc3_lp,hold_slack_ns,0.008966
pjc3_lp,max_delays_ns,0.678
pjc3_lp,period_ns,0.678
pjc3_lp,power_mw,45.4208
pjc3_lp,setup_slack_ns,0.010248
pjc3_lp,synth_cells,46666
pjc3_lp,timed_endpoints,49255
pjc3_lp,wire_length_um,259643
pjc3_predoff,bench_words_per_cycle,1
pjc3_predoff,cell_area_um2,7881.96
pjc3_predoff,core_area_um2,14010.8
pjc3_predoff,die_area_um2,14559
pjc3_predoff,excepted_endpoints,572
pjc3_predoff,exceptions,10
pjc3_predoff,hold_slack_ns,0.007671
pjc3_predoff,max_delays_ns,0.678
pjc3_predoff,period_ns,0.678
pjc3_predoff,power_mw,46.0255
pjc3_predoff,setup_slack_ns,0.002205
pjc3_predoff,synth_cells,47173
pjc3_predoff,timed_endpoints,49741
pjc3_predoff,wire_length_um,266012
pjc3_spare,bench_words_per_cycle,1
pjc3_spare,cell_area_um2,7881.96
pjc3_spare,core_area_um2,14010.8
pjc3_spare,die_area_um2,14559
pjc3_spare,excepted_endpoints,566
pjc3_spare,exceptions,10
pjc3_spare,hold_slack_ns,0.007717
pjc3_spare,max_delays_ns,0.678
pjc3_spare,period_ns,0.678
pjc3_spare,power_mw,46.024
pjc3_spare,setup_slack_ns,0.002409
pjc3_spare,synth_cells,46827
pjc3_spare,timed_endpoints,49735
pjc3_spare,wire_length_um,265671
