name,figure,value
oce_part,bench_pairs_per_cycle,16
oce_part,bench_rebuild_cycles,4096
oce_part,cell_area_um2,3333.92
oce_part,core_area_um2,8225.45
oce_part,die_area_um2,8426.07
oce_part,excepted_endpoints,96
oce_part,exceptions,7
oce_part,hold_slack_ns,0.007828
oce_part,max_delays_ns,1.8
oce_part,period_ns,0.943
oce_part,power_mw,49.992
oce_part,setup_slack_ns,0.036086
oce_part,synth_cells,19354
oce_part,timed_endpoints,40772
oce_part,wire_length_um,113647
oce_part_1200,bench_pairs_per_cycle,16
oce_part_1200,bench_rebuild_cycles,4096
oce_part_1200,cell_area_um2,3364.67
oce_part_1200,core_area_um2,8225.45
oce_part_1200,die_area_um2,8426.07
oce_part_1200,excepted_endpoints,96
oce_part_1200,exceptions,7
oce_part_1200,hold_slack_ns,0.007706
oce_part_1200,max_delays_ns,1.8
oce_part_1200,period_ns,0.833
oce_part_1200,power_mw,56.7655
oce_part_1200,setup_slack_ns,0.048208
oce_part_1200,synth_cells,19265
oce_part_1200,timed_endpoints,40772
oce_part_1200,wire_length_um,112082
oce_top,bench_pairs_per_cycle,16
oce_top,bench_rebuild_cycles,4096
oce_top,cell_area_um2,4150.88
oce_top,core_area_um2,62049.6
oce_top,die_area_um2,63078.9
oce_top,excepted_endpoints,3518
oce_top,exceptions,22
oce_top,hold_slack_ns,0.003372
oce_top,max_delays_ns,1.8
oce_top,period_ns,0.943
oce_top,power_mw,216.133
oce_top,setup_slack_ns,-0.205154
oce_top,synth_cells,16859
oce_top,timed_endpoints,62902
oce_top,wire_length_um,241607
oce_top_1200,bench_pairs_per_cycle,16
oce_top_1200,bench_rebuild_cycles,4096
oce_top_1200,cell_area_um2,4189.87
oce_top_1200,core_area_um2,62049.6
oce_top_1200,die_area_um2,63078.9
oce_top_1200,excepted_endpoints,3520
oce_top_1200,exceptions,22
oce_top_1200,hold_slack_ns,0.00245
oce_top_1200,max_delays_ns,1.8
oce_top_1200,period_ns,0.833
oce_top_1200,power_mw,245.078
oce_top_1200,setup_slack_ns,-0.205804
oce_top_1200,synth_cells,16767
oce_top_1200,timed_endpoints,62902
oce_top_1200,wire_length_um,242341
oce_top_eco1,bench_pairs_per_cycle,16
oce_top_eco1,bench_rebuild_cycles,4096
oce_top_eco1,cell_area_um2,4078.89
oce_top_eco1,core_area_um2,62049.6
oce_top_eco1,die_area_um2,63078.9
oce_top_eco1,excepted_endpoints,3508
oce_top_eco1,exceptions,22
oce_top_eco1,hold_slack_ns,0.004189
oce_top_eco1,max_delays_ns,1.8
oce_top_eco1,period_ns,0.943
oce_top_eco1,power_mw,214.911
oce_top_eco1,setup_slack_ns,0.050857
oce_top_eco1,synth_cells,16452
oce_top_eco1,timed_endpoints,57204
oce_top_eco1,wire_length_um,236429
oce_top_eco2,bench_pairs_per_cycle,16
oce_top_eco2,bench_rebuild_cycles,4096
oce_top_eco2,cell_area_um2,4076.17
oce_top_eco2,core_area_um2,62049.6
oce_top_eco2,die_area_um2,63078.9
oce_top_eco2,excepted_endpoints,3510
oce_top_eco2,exceptions,22
oce_top_eco2,hold_slack_ns,0.006242
oce_top_eco2,max_delays_ns,1.8
oce_top_eco2,period_ns,0.943
oce_top_eco2,power_mw,215.042
oce_top_eco2,setup_slack_ns,0.05098
oce_top_eco2,synth_cells,16426
oce_top_eco2,timed_endpoints,62896
oce_top_eco2,wire_length_um,235372
