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
