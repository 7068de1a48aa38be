name,figure,value
electra_wce,bench_s1_cycles_per_tile,1.02
electra_wce,bench_s2_cycles_per_tile,2.032
electra_wce,cell_area_um2,6739.6
electra_wce,core_area_um2,24059.6
electra_wce,die_area_um2,24748.2
electra_wce,excepted_endpoints,0
electra_wce,exceptions,2
electra_wce,hold_slack_ns,0.007452
electra_wce,period_ns,1
electra_wce,power_above_release_1_6_mw,0.0624327
electra_wce,power_mw,99.0524
electra_wce,setup_slack_ns,0.128441
electra_wce,synth_cells,36389
electra_wce,timed_endpoints,36800
electra_wce,wire_length_um,332804
electra_wce-1g1,bench_s1_cycles_per_tile,1.02
electra_wce-1g1,bench_s2_cycles_per_tile,2.032
electra_wce-1g1,cell_area_um2,6739.6
electra_wce-1g1,core_area_um2,24059.6
electra_wce-1g1,die_area_um2,24748.2
electra_wce-1g1,excepted_endpoints,0
electra_wce-1g1,exceptions,2
electra_wce-1g1,hold_slack_ns,0.007452
electra_wce-1g1,period_ns,0.909
electra_wce-1g1,power_above_release_1_6_mw,0.0674066
electra_wce-1g1,power_mw,104.957
electra_wce-1g1,setup_slack_ns,0.037441
electra_wce-1g1,synth_cells,36389
electra_wce-1g1,timed_endpoints,36800
electra_wce-1g1,wire_length_um,332804
electra_wce-eco,bench_s1_cycles_per_tile,1.02
electra_wce-eco,bench_s2_cycles_per_tile,2.032
electra_wce-eco,cell_area_um2,6737.17
electra_wce-eco,core_area_um2,24059.6
electra_wce-eco,die_area_um2,24748.2
electra_wce-eco,excepted_endpoints,0
electra_wce-eco,exceptions,2
electra_wce-eco,hold_slack_ns,0.006139
electra_wce-eco,period_ns,1
electra_wce-eco,power_mw,99.2821
electra_wce-eco,setup_slack_ns,0.134874
electra_wce-eco,synth_cells,36616
electra_wce-eco,timed_endpoints,36800
electra_wce-eco,wire_length_um,331718
electra_wce-eco-1g1,bench_s1_cycles_per_tile,1.02
electra_wce-eco-1g1,bench_s2_cycles_per_tile,2.032
electra_wce-eco-1g1,cell_area_um2,6737.17
electra_wce-eco-1g1,core_area_um2,24059.6
electra_wce-eco-1g1,die_area_um2,24748.2
electra_wce-eco-1g1,excepted_endpoints,0
electra_wce-eco-1g1,exceptions,2
electra_wce-eco-1g1,hold_slack_ns,0.006139
electra_wce-eco-1g1,period_ns,0.909
electra_wce-eco-1g1,power_mw,105.205
electra_wce-eco-1g1,setup_slack_ns,0.043874
electra_wce-eco-1g1,synth_cells,36616
electra_wce-eco-1g1,timed_endpoints,36800
electra_wce-eco-1g1,wire_length_um,331718
electra_wce_1ch,bench_s1_cycles_per_tile,1.02
electra_wce_1ch,bench_s2_cycles_per_tile,2.032
electra_wce_1ch,cell_area_um2,4710.7
electra_wce_1ch,core_area_um2,17165.2
electra_wce_1ch,die_area_um2,17747.4
electra_wce_1ch,excepted_endpoints,0
electra_wce_1ch,exceptions,2
electra_wce_1ch,hold_slack_ns,0.006578
electra_wce_1ch,period_ns,1
electra_wce_1ch,power_mw,64.2313
electra_wce_1ch,setup_slack_ns,0.053344
electra_wce_1ch,synth_cells,23808
electra_wce_1ch,timed_endpoints,28342
electra_wce_1ch,wire_length_um,205162
