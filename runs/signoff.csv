name,figure,value
mrfc,bench_passthrough_cycles,2
mrfc,bench_row_gap_cycles,5
mrfc,bench_tile_cycles,4
mrfc,bench_turnaround_cycles,8
mrfc,cell_area_um2,16197.4
mrfc,core_area_um2,57976.4
mrfc,die_area_um2,59036.3
mrfc,excepted_endpoints,5152
mrfc,exceptions,20
mrfc,hold_slack_ns,0.00943
mrfc,max_delays_ns,1
mrfc,period_ns,1
mrfc,power_mw,115.783
mrfc,setup_slack_ns,0.029948
mrfc,synth_cells,83750
mrfc,timed_endpoints,80870
mrfc,wire_length_um,999108
mrfc_1g2,bench_passthrough_cycles,2
mrfc_1g2,bench_row_gap_cycles,5
mrfc_1g2,bench_tile_cycles,4
mrfc_1g2,bench_turnaround_cycles,8
mrfc_1g2,cell_area_um2,16540.5
mrfc_1g2,core_area_um2,57976.4
mrfc_1g2,die_area_um2,59036.3
mrfc_1g2,excepted_endpoints,5152
mrfc_1g2,exceptions,20
mrfc_1g2,hold_slack_ns,0.009551
mrfc_1g2,max_delays_ns,0.8333
mrfc_1g2,period_ns,0.8333
mrfc_1g2,power_mw,139.311
mrfc_1g2,setup_slack_ns,0.022189
mrfc_1g2,synth_cells,88137
mrfc_1g2,timed_endpoints,80870
mrfc_1g2,wire_length_um,1.02825e+06
mrfc_eco1,bench_passthrough_cycles,2
mrfc_eco1,bench_row_gap_cycles,5
mrfc_eco1,bench_tile_cycles,4
mrfc_eco1,bench_turnaround_cycles,8
mrfc_eco1,cell_area_um2,16231.7
mrfc_eco1,core_area_um2,57976.4
mrfc_eco1,die_area_um2,59036.3
mrfc_eco1,excepted_endpoints,5216
mrfc_eco1,exceptions,20
mrfc_eco1,hold_slack_ns,0.009429
mrfc_eco1,max_delays_ns,1
mrfc_eco1,period_ns,1
mrfc_eco1,power_mw,115.852
mrfc_eco1,setup_slack_ns,0.029868
mrfc_eco1,synth_cells,83902
mrfc_eco1,timed_endpoints,80990
mrfc_eco1,wire_length_um,992158
mrfc_eco2,bench_passthrough_cycles,2
mrfc_eco2,bench_row_gap_cycles,5
mrfc_eco2,bench_tile_cycles,4
mrfc_eco2,bench_turnaround_cycles,8
mrfc_eco2,cell_area_um2,16332.5
mrfc_eco2,core_area_um2,57976.4
mrfc_eco2,die_area_um2,59036.3
mrfc_eco2,excepted_endpoints,5240
mrfc_eco2,exceptions,20
mrfc_eco2,hold_slack_ns,0.009433
mrfc_eco2,max_delays_ns,1
mrfc_eco2,period_ns,1
mrfc_eco2,power_mw,115.867
mrfc_eco2,setup_slack_ns,0.029772
mrfc_eco2,synth_cells,83557
mrfc_eco2,timed_endpoints,81044
mrfc_eco2,wire_length_um,994126
mrfc_spare,bench_passthrough_cycles,2
mrfc_spare,bench_row_gap_cycles,5
mrfc_spare,bench_tile_cycles,4
mrfc_spare,bench_turnaround_cycles,8
mrfc_spare,cell_area_um2,16332.5
mrfc_spare,core_area_um2,57976.4
mrfc_spare,die_area_um2,59036.3
mrfc_spare,excepted_endpoints,5216
mrfc_spare,exceptions,20
mrfc_spare,hold_slack_ns,0.009429
mrfc_spare,max_delays_ns,1
mrfc_spare,period_ns,1
mrfc_spare,power_mw,115.861
mrfc_spare,setup_slack_ns,0.029859
mrfc_spare,synth_cells,83902
mrfc_spare,timed_endpoints,80990
mrfc_spare,wire_length_um,992826
