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
