name,figure,value
pjc,bench_words_per_cycle,1
pjc,cell_area_um2,9166.07
pjc,core_area_um2,16459.7
pjc,die_area_um2,17053.4
pjc,excepted_endpoints,584
pjc,exceptions,10
pjc,hold_slack_ns,0.009094
pjc,max_delays_ns,0.678
pjc,period_ns,0.678
pjc,power_mw,53.0331
pjc,setup_slack_ns,0.016334
pjc,synth_cells,55857
pjc,timed_endpoints,57982
pjc,wire_length_um,323086
pjc-freeze,bench_words_per_cycle,1
pjc-freeze,cell_area_um2,9214.97
pjc-freeze,core_area_um2,16459.7
pjc-freeze,die_area_um2,17053.4
pjc-freeze,excepted_endpoints,590
pjc-freeze,exceptions,10
pjc-freeze,hold_slack_ns,0.009687
pjc-freeze,max_delays_ns,0.678
pjc-freeze,period_ns,0.678
pjc-freeze,power_mw,53.0785
pjc-freeze,setup_slack_ns,0.013965
pjc-freeze,synth_cells,56752
pjc-freeze,timed_endpoints,58090
pjc-freeze,wire_length_um,334123
pjc3,bench_words_per_cycle,1
pjc3,cell_area_um2,7702.79
pjc3,core_area_um2,14010.8
pjc3,die_area_um2,14559
pjc3,excepted_endpoints,566
pjc3,exceptions,10
pjc3,hold_slack_ns,0.009002
pjc3,max_delays_ns,0.678
pjc3,period_ns,0.678
pjc3,power_mw,45.6282
pjc3,setup_slack_ns,0.011984
pjc3,synth_cells,47896
pjc3,timed_endpoints,49219
pjc3,wire_length_um,267586
pjc3_56g,bench_words_per_cycle,1
pjc3_56g,cell_area_um2,7804.34
pjc3_56g,core_area_um2,14010.8
pjc3_56g,die_area_um2,14559
pjc3_56g,excepted_endpoints,566
pjc3_56g,exceptions,10
pjc3_56g,hold_slack_ns,0.009947
pjc3_56g,max_delays_ns,0.64
pjc3_56g,period_ns,0.64
pjc3_56g,power_mw,47.2412
pjc3_56g,setup_slack_ns,0.00181
pjc3_56g,synth_cells,48801
pjc3_56g,timed_endpoints,49219
pjc3_56g,wire_length_um,269843
pjc3_compact,bench_words_per_cycle,1
pjc3_compact,cell_area_um2,8021.81
pjc3_compact,core_area_um2,12430.9
pjc3_compact,die_area_um2,12947.6
pjc3_compact,excepted_endpoints,566
pjc3_compact,exceptions,10
pjc3_compact,hold_slack_ns,0.009348
pjc3_compact,max_delays_ns,0.678
pjc3_compact,period_ns,0.678
pjc3_compact,power_mw,45.8934
pjc3_compact,setup_slack_ns,0.009599
pjc3_compact,synth_cells,47897
pjc3_compact,timed_endpoints,50689
pjc3_compact,wire_length_um,261696
pjc3_compact_predoff,bench_words_per_cycle,1
pjc3_compact_predoff,cell_area_um2,8021.81
pjc3_compact_predoff,core_area_um2,12430.9
pjc3_compact_predoff,die_area_um2,12947.6
pjc3_compact_predoff,excepted_endpoints,578
pjc3_compact_predoff,exceptions,10
pjc3_compact_predoff,hold_slack_ns,0.009348
pjc3_compact_predoff,max_delays_ns,0.678
pjc3_compact_predoff,period_ns,0.678
pjc3_compact_predoff,power_mw,45.8996
pjc3_compact_predoff,setup_slack_ns,0.009118
pjc3_compact_predoff,synth_cells,47563
pjc3_compact_predoff,timed_endpoints,50695
pjc3_compact_predoff,wire_length_um,262106
pjc3_lp,bench_words_per_cycle,1
pjc3_lp,cell_area_um2,7810.8
pjc3_lp,core_area_um2,14010.8
pjc3_lp,die_area_um2,14559
pjc3_lp,excepted_endpoints,566
pjc3_lp,exceptions,10
pjc3_lp,hold_slack_ns,0.008702
pjc3_lp,max_delays_ns,0.678
pjc3_lp,period_ns,0.678
pjc3_lp,power_mw,45.8239
pjc3_lp,setup_slack_ns,0.005642
pjc3_lp,synth_cells,47694
pjc3_lp,timed_endpoints,50083
pjc3_lp,wire_length_um,269634
pjc3_predoff,bench_words_per_cycle,1
pjc3_predoff,cell_area_um2,8035.18
pjc3_predoff,core_area_um2,14010.8
pjc3_predoff,die_area_um2,14559
pjc3_predoff,excepted_endpoints,572
pjc3_predoff,exceptions,10
pjc3_predoff,hold_slack_ns,0.008849
pjc3_predoff,max_delays_ns,0.678
pjc3_predoff,period_ns,0.678
pjc3_predoff,power_mw,46.3281
pjc3_predoff,setup_slack_ns,0.009597
pjc3_predoff,synth_cells,47520
pjc3_predoff,timed_endpoints,50569
pjc3_predoff,wire_length_um,276671
pjc3_spare,bench_words_per_cycle,1
pjc3_spare,cell_area_um2,8035.18
pjc3_spare,core_area_um2,14010.8
pjc3_spare,die_area_um2,14559
pjc3_spare,excepted_endpoints,566
pjc3_spare,exceptions,10
pjc3_spare,hold_slack_ns,0.008849
pjc3_spare,max_delays_ns,0.678
pjc3_spare,period_ns,0.678
pjc3_spare,power_mw,46.3252
pjc3_spare,setup_slack_ns,0.01038
pjc3_spare,synth_cells,47855
pjc3_spare,timed_endpoints,50563
pjc3_spare,wire_length_um,276369
