name,figure,value
tph,bench_full_lines_per_cycle,1
tph,bench_partial_lines_per_cycle,1
tph,bench_peak_end_ns,2174
tph,bench_peak_start_ns,1461
tph,cell_area_um2,9509.29
tph,cell_power_mw,41.3741
tph,core_area_um2,37804.5
tph,die_area_um2,42342.2
tph,excepted_endpoints,4212
tph,exceptions,14
tph,hold_slack_ns,0.003934
tph,max_delays_ns,1.909
tph,multicycles,3
tph,period_ns,0.909
tph,power_mw,81.3455
tph,setup_slack_ns,0.00863
tph,synth_cells,53463
tph,timed_endpoints,85684
tph,wire_length_um,684767
tph_spare_trial,bench_full_lines_per_cycle,1
tph_spare_trial,bench_partial_lines_per_cycle,1
tph_spare_trial,bench_peak_end_ns,2389
tph_spare_trial,bench_peak_start_ns,1606
tph_spare_trial,cell_area_um2,9902.15
tph_spare_trial,core_area_um2,37804.5
tph_spare_trial,die_area_um2,42342.2
tph_spare_trial,excepted_endpoints,3948
tph_spare_trial,exceptions,14
tph_spare_trial,hold_slack_ns,0.004178
tph_spare_trial,max_delays_ns,1
tph_spare_trial,multicycles,3
tph_spare_trial,period_ns,1
tph_spare_trial,power_mw,81.1335
tph_spare_trial,setup_slack_ns,0.02252
tph_spare_trial,synth_cells,53947
tph_spare_trial,timed_endpoints,85076
tph_spare_trial,wire_length_um,711510
