name,figure,value
mrfc,bench_passthrough_cycles,2
mrfc,bench_row_gap_cycles,5
mrfc,bench_tile_cycles,4
mrfc,bench_turnaround_cycles,8
mrfc,cell_area_um2,16125.1
mrfc,core_area_um2,57976.4
mrfc,die_area_um2,59036.3
mrfc,excepted_endpoints,5152
mrfc,exceptions,20
mrfc,hold_slack_ns,0.010697
mrfc,max_delays_ns,1
mrfc,period_ns,1
mrfc,power_mw,115.775
mrfc,setup_slack_ns,0.030258
mrfc,synth_cells,83724
mrfc,timed_endpoints,80610
mrfc,wire_length_um,1.00357e+06
mrfc_1g2,bench_passthrough_cycles,2
mrfc_1g2,bench_row_gap_cycles,5
mrfc_1g2,bench_tile_cycles,4
mrfc_1g2,bench_turnaround_cycles,8
mrfc_1g2,cell_area_um2,16627.1
mrfc_1g2,core_area_um2,57976.4
mrfc_1g2,die_area_um2,59036.3
mrfc_1g2,excepted_endpoints,5152
mrfc_1g2,exceptions,20
mrfc_1g2,hold_slack_ns,0.009159
mrfc_1g2,max_delays_ns,0.8333
mrfc_1g2,period_ns,0.8333
mrfc_1g2,power_mw,139.144
mrfc_1g2,setup_slack_ns,0.016639
mrfc_1g2,synth_cells,90315
mrfc_1g2,timed_endpoints,80610
mrfc_1g2,wire_length_um,1.00974e+06
mrfc_eco1,bench_passthrough_cycles,2
mrfc_eco1,bench_row_gap_cycles,5
mrfc_eco1,bench_tile_cycles,4
mrfc_eco1,bench_turnaround_cycles,8
mrfc_eco1,cell_area_um2,16146.7
mrfc_eco1,core_area_um2,57976.4
mrfc_eco1,die_area_um2,59036.3
mrfc_eco1,excepted_endpoints,5216
mrfc_eco1,exceptions,20
mrfc_eco1,hold_slack_ns,0.010697
mrfc_eco1,max_delays_ns,1
mrfc_eco1,period_ns,1
mrfc_eco1,power_mw,115.793
mrfc_eco1,setup_slack_ns,0.028974
mrfc_eco1,synth_cells,83804
mrfc_eco1,timed_endpoints,80730
mrfc_eco1,wire_length_um,1.01004e+06
mrfc_eco2,bench_passthrough_cycles,2
mrfc_eco2,bench_row_gap_cycles,5
mrfc_eco2,bench_tile_cycles,4
mrfc_eco2,bench_turnaround_cycles,8
mrfc_eco2,cell_area_um2,16247.5
mrfc_eco2,core_area_um2,57976.4
mrfc_eco2,die_area_um2,59036.3
mrfc_eco2,excepted_endpoints,5240
mrfc_eco2,exceptions,20
mrfc_eco2,hold_slack_ns,0.010697
mrfc_eco2,max_delays_ns,1
mrfc_eco2,period_ns,1
mrfc_eco2,power_mw,115.809
mrfc_eco2,setup_slack_ns,0.030192
mrfc_eco2,synth_cells,83516
mrfc_eco2,timed_endpoints,80784
mrfc_eco2,wire_length_um,1.01238e+06
mrfc_spare,bench_passthrough_cycles,2
mrfc_spare,bench_row_gap_cycles,5
mrfc_spare,bench_tile_cycles,4
mrfc_spare,bench_turnaround_cycles,8
mrfc_spare,cell_area_um2,16247.5
mrfc_spare,core_area_um2,57976.4
mrfc_spare,die_area_um2,59036.3
mrfc_spare,excepted_endpoints,5216
mrfc_spare,exceptions,20
mrfc_spare,hold_slack_ns,0.010697
mrfc_spare,max_delays_ns,1
mrfc_spare,period_ns,1
mrfc_spare,power_mw,115.802
mrfc_spare,setup_slack_ns,0.028739
mrfc_spare,synth_cells,83804
mrfc_spare,timed_endpoints,80730
mrfc_spare,wire_length_um,1.0107e+06
