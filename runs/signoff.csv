name,figure,value
pjc,bench_words_per_cycle,1
pjc,cell_area_um2,9502.51
pjc,core_area_um2,16459.7
pjc,die_area_um2,17053.4
pjc,excepted_endpoints,584
pjc,exceptions,10
pjc,hold_slack_ns,0.007531
pjc,max_delays_ns,0.678
pjc,period_ns,0.678
pjc,power_mw,53.3738
pjc,setup_slack_ns,0.022439
pjc,synth_cells,58992
pjc,timed_endpoints,58402
pjc,wire_length_um,328227
pjc-freeze,bench_words_per_cycle,1
pjc-freeze,cell_area_um2,9553.15
pjc-freeze,core_area_um2,16459.7
pjc-freeze,die_area_um2,17053.4
pjc-freeze,excepted_endpoints,590
pjc-freeze,exceptions,10
pjc-freeze,hold_slack_ns,0.00965
pjc-freeze,max_delays_ns,0.678
pjc-freeze,period_ns,0.678
pjc-freeze,power_mw,53.4282
pjc-freeze,setup_slack_ns,0.017037
pjc-freeze,synth_cells,60225
pjc-freeze,timed_endpoints,58510
pjc-freeze,wire_length_um,342500
pjc3,bench_words_per_cycle,1
pjc3,cell_area_um2,7890.39
pjc3,core_area_um2,14010.8
pjc3,die_area_um2,14559
pjc3,excepted_endpoints,566
pjc3,exceptions,10
pjc3,hold_slack_ns,0.00877
pjc3,max_delays_ns,0.678
pjc3,period_ns,0.678
pjc3,power_mw,45.9636
pjc3,setup_slack_ns,0.010743
pjc3,synth_cells,48258
pjc3,timed_endpoints,49534
pjc3,wire_length_um,269702
pjc3_56g,bench_words_per_cycle,1
pjc3_56g,cell_area_um2,7930.79
pjc3_56g,core_area_um2,14010.8
pjc3_56g,die_area_um2,14559
pjc3_56g,excepted_endpoints,566
pjc3_56g,exceptions,10
pjc3_56g,hold_slack_ns,0.005634
pjc3_56g,max_delays_ns,0.64
pjc3_56g,period_ns,0.64
pjc3_56g,power_mw,47.5154
pjc3_56g,setup_slack_ns,0.002269
pjc3_56g,synth_cells,49644
pjc3_56g,timed_endpoints,49534
pjc3_56g,wire_length_um,274040
pjc3_compact,bench_words_per_cycle,1
pjc3_compact,cell_area_um2,8240.78
pjc3_compact,core_area_um2,12430.9
pjc3_compact,die_area_um2,12947.6
pjc3_compact,excepted_endpoints,566
pjc3_compact,exceptions,10
pjc3_compact,hold_slack_ns,0.008441
pjc3_compact,max_delays_ns,0.678
pjc3_compact,period_ns,0.678
pjc3_compact,power_mw,46.9787
pjc3_compact,setup_slack_ns,0.00431
pjc3_compact,synth_cells,48239
pjc3_compact,timed_endpoints,51004
pjc3_compact,wire_length_um,267653
pjc3_compact_predoff,bench_words_per_cycle,1
pjc3_compact_predoff,cell_area_um2,8240.78
pjc3_compact_predoff,core_area_um2,12430.9
pjc3_compact_predoff,die_area_um2,12947.6
pjc3_compact_predoff,excepted_endpoints,578
pjc3_compact_predoff,exceptions,10
pjc3_compact_predoff,hold_slack_ns,0.008441
pjc3_compact_predoff,max_delays_ns,0.678
pjc3_compact_predoff,period_ns,0.678
pjc3_compact_predoff,power_mw,46.9846
pjc3_compact_predoff,setup_slack_ns,0.003469
pjc3_compact_predoff,synth_cells,48212
pjc3_compact_predoff,timed_endpoints,51010
pjc3_compact_predoff,wire_length_um,267995
pjc3_lp,bench_words_per_cycle,1
pjc3_lp,cell_area_um2,7850.63
pjc3_lp,core_area_um2,14010.8
pjc3_lp,die_area_um2,14559
pjc3_lp,excepted_endpoints,566
pjc3_lp,exceptions,10
pjc3_lp,hold_slack_ns,0.009214
pjc3_lp,max_delays_ns,0.678
pjc3_lp,period_ns,0.678
pjc3_lp,power_mw,45.855
pjc3_lp,setup_slack_ns,0.001778
pjc3_lp,synth_cells,48036
pjc3_lp,timed_endpoints,50398
pjc3_lp,wire_length_um,272186
pjc3_predoff,bench_words_per_cycle,1
pjc3_predoff,cell_area_um2,8264.25
pjc3_predoff,core_area_um2,14010.8
pjc3_predoff,die_area_um2,14559
pjc3_predoff,excepted_endpoints,572
pjc3_predoff,exceptions,10
pjc3_predoff,hold_slack_ns,0.009479
pjc3_predoff,max_delays_ns,0.678
pjc3_predoff,period_ns,0.678
pjc3_predoff,power_mw,47.165
pjc3_predoff,setup_slack_ns,0.00868
pjc3_predoff,synth_cells,48169
pjc3_predoff,timed_endpoints,50884
pjc3_predoff,wire_length_um,279776
pjc3_spare,bench_words_per_cycle,1
pjc3_spare,cell_area_um2,8264.25
pjc3_spare,core_area_um2,14010.8
pjc3_spare,die_area_um2,14559
pjc3_spare,excepted_endpoints,566
pjc3_spare,exceptions,10
pjc3_spare,hold_slack_ns,0.009479
pjc3_spare,max_delays_ns,0.678
pjc3_spare,period_ns,0.678
pjc3_spare,power_mw,47.163
pjc3_spare,setup_slack_ns,0.007852
pjc3_spare,synth_cells,48197
pjc3_spare,timed_endpoints,50878
pjc3_spare,wire_length_um,279424
