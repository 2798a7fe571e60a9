name,figure,value
ce_part,bench_slot_cycles,32163
ce_part,cell_area_um2,16042.4
ce_part,core_area_um2,37416.2
ce_part,die_area_um2,39112.7
ce_part,excepted_endpoints,0
ce_part,exceptions,12
ce_part,hold_slack_ns,-0.011384
ce_part,period_ns,1.01725
ce_part,power_mw,50.262
ce_part,setup_slack_ns,0.009738
ce_part,synth_cells,102285
ce_part,timed_endpoints,128197
ce_part,wire_length_um,661885
