name,figure,value
ce_part,bench_slot_cycles,32163
ce_part,cell_area_um2,15439.2
ce_part,core_area_um2,37569.3
ce_part,die_area_um2,39269.4
ce_part,excepted_endpoints,0
ce_part,exceptions,12
ce_part,hold_slack_ns,0.003363
ce_part,period_ns,1.01725
ce_part,power_mw,41.6124
ce_part,setup_slack_ns,-0.016726
ce_part,synth_cells,104099
ce_part,timed_endpoints,132013
ce_part,wire_length_um,680963
