name,figure,value
topix_mcw,bench_idle_end_ns,3418
topix_mcw,bench_idle_start_ns,418
topix_mcw,bench_read_cells_per_cycle,1
topix_mcw,bench_read_latency_cycles,6
topix_mcw,bench_steady_end_ns,3809
topix_mcw,bench_steady_start_ns,1309
topix_mcw,bench_write_cells_per_cycle,1
topix_mcw,cell_area_um2,11011.4
topix_mcw,core_area_um2,39476.3
topix_mcw,die_area_um2,41235.9
topix_mcw,excepted_endpoints,8631
topix_mcw,exceptions,15
topix_mcw,hold_slack_ns,0.013556
topix_mcw,max_delays_ns,1
topix_mcw,period_ns,1
topix_mcw,power_mw,87.4679
topix_mcw,setup_slack_ns,0.043087
topix_mcw,std_cell_power_mw,22.7591
topix_mcw,synth_cells,50465
topix_mcw,timed_endpoints,70619
topix_mcw,wire_length_um,561628
topix_mcw_1g2,bench_idle_end_ns,3418
topix_mcw_1g2,bench_idle_start_ns,418
topix_mcw_1g2,bench_read_cells_per_cycle,1
topix_mcw_1g2,bench_read_latency_cycles,6
topix_mcw_1g2,bench_steady_end_ns,3809
topix_mcw_1g2,bench_steady_start_ns,1309
topix_mcw_1g2,bench_write_cells_per_cycle,1
topix_mcw_1g2,cell_area_um2,11132.2
topix_mcw_1g2,core_area_um2,39476.3
topix_mcw_1g2,die_area_um2,41235.9
topix_mcw_1g2,excepted_endpoints,8631
topix_mcw_1g2,exceptions,15
topix_mcw_1g2,hold_slack_ns,0.014626
topix_mcw_1g2,max_delays_ns,1
topix_mcw_1g2,period_ns,0.833
topix_mcw_1g2,power_mw,102.245
topix_mcw_1g2,setup_slack_ns,0.021296
topix_mcw_1g2,std_cell_power_mw,28.9317
topix_mcw_1g2,synth_cells,51903
topix_mcw_1g2,timed_endpoints,70619
topix_mcw_1g2,wire_length_um,608486
topix_mcw_1g2_eco2,bench_idle_end_ns,3388
topix_mcw_1g2_eco2,bench_idle_start_ns,388
topix_mcw_1g2_eco2,bench_read_cells_per_cycle,1
topix_mcw_1g2_eco2,bench_read_latency_cycles,6
topix_mcw_1g2_eco2,bench_steady_end_ns,3809
topix_mcw_1g2_eco2,bench_steady_start_ns,1309
topix_mcw_1g2_eco2,bench_write_cells_per_cycle,1
topix_mcw_1g2_eco2,cell_area_um2,11289.2
topix_mcw_1g2_eco2,core_area_um2,39476.3
topix_mcw_1g2_eco2,die_area_um2,41235.9
topix_mcw_1g2_eco2,excepted_endpoints,8375
topix_mcw_1g2_eco2,exceptions,15
topix_mcw_1g2_eco2,hold_slack_ns,0.012152
topix_mcw_1g2_eco2,max_delays_ns,1
topix_mcw_1g2_eco2,period_ns,0.833
topix_mcw_1g2_eco2,power_mw,105.658
topix_mcw_1g2_eco2,setup_slack_ns,0.023399
topix_mcw_1g2_eco2,synth_cells,51128
topix_mcw_1g2_eco2,timed_endpoints,70409
topix_mcw_1g2_eco2,wire_length_um,576624
topix_mcw_eco1,bench_idle_end_ns,3388
topix_mcw_eco1,bench_idle_start_ns,388
topix_mcw_eco1,bench_read_cells_per_cycle,1
topix_mcw_eco1,bench_read_latency_cycles,6
topix_mcw_eco1,bench_steady_end_ns,3809
topix_mcw_eco1,bench_steady_start_ns,1309
topix_mcw_eco1,bench_write_cells_per_cycle,1
topix_mcw_eco1,cell_area_um2,10774.1
topix_mcw_eco1,core_area_um2,39476.3
topix_mcw_eco1,die_area_um2,41235.9
topix_mcw_eco1,excepted_endpoints,8375
topix_mcw_eco1,exceptions,15
topix_mcw_eco1,hold_slack_ns,0.005828
topix_mcw_eco1,max_delays_ns,1
topix_mcw_eco1,period_ns,1
topix_mcw_eco1,power_mw,90.5108
topix_mcw_eco1,setup_slack_ns,0.086202
topix_mcw_eco1,synth_cells,49965
topix_mcw_eco1,timed_endpoints,70026
topix_mcw_eco1,wire_length_um,536069
topix_mcw_eco2,bench_idle_end_ns,3388
topix_mcw_eco2,bench_idle_start_ns,388
topix_mcw_eco2,bench_read_cells_per_cycle,1
topix_mcw_eco2,bench_read_latency_cycles,6
topix_mcw_eco2,bench_steady_end_ns,3809
topix_mcw_eco2,bench_steady_start_ns,1309
topix_mcw_eco2,bench_write_cells_per_cycle,1
topix_mcw_eco2,cell_area_um2,10818.2
topix_mcw_eco2,core_area_um2,39476.3
topix_mcw_eco2,die_area_um2,41235.9
topix_mcw_eco2,excepted_endpoints,8375
topix_mcw_eco2,exceptions,15
topix_mcw_eco2,hold_slack_ns,0.013039
topix_mcw_eco2,max_delays_ns,1
topix_mcw_eco2,period_ns,1
topix_mcw_eco2,power_mw,90.5895
topix_mcw_eco2,setup_slack_ns,0.056603
topix_mcw_eco2,synth_cells,49794
topix_mcw_eco2,timed_endpoints,70409
topix_mcw_eco2,wire_length_um,560612
topix_mcw_portrait,bench_idle_end_ns,3418
topix_mcw_portrait,bench_idle_start_ns,418
topix_mcw_portrait,bench_read_cells_per_cycle,1
topix_mcw_portrait,bench_read_latency_cycles,6
topix_mcw_portrait,bench_steady_end_ns,3809
topix_mcw_portrait,bench_steady_start_ns,1309
topix_mcw_portrait,bench_write_cells_per_cycle,1
topix_mcw_portrait,cell_area_um2,11093.5
topix_mcw_portrait,core_area_um2,39419.7
topix_mcw_portrait,die_area_um2,41179.1
topix_mcw_portrait,die_height_over_width,1.39912
topix_mcw_portrait,excepted_endpoints,8631
topix_mcw_portrait,exceptions,15
topix_mcw_portrait,hold_slack_ns,0.013536
topix_mcw_portrait,max_delays_ns,1
topix_mcw_portrait,period_ns,1
topix_mcw_portrait,power_mw,86.4437
topix_mcw_portrait,setup_slack_ns,0.047661
topix_mcw_portrait,std_cell_power_mw,21.6845
topix_mcw_portrait,synth_cells,50465
topix_mcw_portrait,timed_endpoints,70625
topix_mcw_portrait,wire_length_um,524202
