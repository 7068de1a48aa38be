name,figure,value
electra_wce,bench_s1_cycles_per_tile,1.02
electra_wce,bench_s2_cycles_per_tile,2.032
electra_wce,cell_area_um2,6662.56
electra_wce,core_area_um2,24059.6
electra_wce,die_area_um2,24748.2
electra_wce,excepted_endpoints,0
electra_wce,exceptions,2
electra_wce,hold_slack_ns,0.007707
electra_wce,period_ns,1
electra_wce,power_mw,98.9116
electra_wce,setup_slack_ns,0.082141
electra_wce,synth_cells,36465
electra_wce,timed_endpoints,36710
electra_wce,wire_length_um,324156
