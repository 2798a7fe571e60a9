name,figure,value
ce_part,bench_slot_cycles,36724
ce_part,cell_area_um2,15778.7
ce_part,core_area_um2,37645.8
ce_part,die_area_um2,39347.8
ce_part,excepted_endpoints,0
ce_part,exceptions,12
ce_part,hold_slack_ns,0.004752
ce_part,period_ns,1.01725
ce_part,power_mw,41.6127
ce_part,setup_slack_ns,0.008312
ce_part,synth_cells,104099
ce_part,timed_endpoints,132013
ce_part,wire_length_um,676223
ce_top,bench_slot_cycles,32163
ce_top,cell_area_um2,5952.18
ce_top,core_area_um2,424540
ce_top,die_area_um2,427531
ce_top,excepted_endpoints,41272
ce_top,exceptions,42
ce_top,hold_slack_ns,-1.61922
ce_top,max_delays_ns,20.5517
ce_top,period_ns,1.01725
ce_top,power_mw,413.674
ce_top,setup_slack_ns,-0.471224
ce_top,synth_cells,25168
ce_top,timed_endpoints,73632
ce_top,wire_length_um,1.37127e+06
