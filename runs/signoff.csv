name,figure,value
kvpu_cluster,bench_bank_accesses_per_cycle,2.41
kvpu_cluster,bench_cycles,4117
kvpu_cluster,bench_macs_per_lane_cycle,1.97
kvpu_cluster,cell_area_um2,10337.7
kvpu_cluster,core_area_um2,18971.5
kvpu_cluster,die_area_um2,20260.6
kvpu_cluster,excepted_endpoints,0
kvpu_cluster,exceptions,3
kvpu_cluster,hold_slack_ns,0.008757
kvpu_cluster,period_ns,0.847
kvpu_cluster,power_mw,63.1485
kvpu_cluster,setup_slack_ns,0.015988
kvpu_cluster,synth_cells,65708
kvpu_cluster,timed_endpoints,39735
kvpu_cluster,wire_length_um,467841
kvpu_cluster-g1250,bench_bank_accesses_per_cycle,2.41
kvpu_cluster-g1250,bench_cycles,4117
kvpu_cluster-g1250,bench_macs_per_lane_cycle,1.97
kvpu_cluster-g1250,cell_area_um2,10432.8
kvpu_cluster-g1250,core_area_um2,18971.5
kvpu_cluster-g1250,die_area_um2,20260.6
kvpu_cluster-g1250,excepted_endpoints,0
kvpu_cluster-g1250,exceptions,3
kvpu_cluster-g1250,hold_slack_ns,0.007338
kvpu_cluster-g1250,period_ns,0.8
kvpu_cluster-g1250,power_mw,66.3473
kvpu_cluster-g1250,setup_slack_ns,0.026442
kvpu_cluster-g1250,synth_cells,67013
kvpu_cluster-g1250,timed_endpoints,39735
kvpu_cluster-g1250,wire_length_um,460715
kvpu_top,bench_bank_accesses_per_cycle,2.41
kvpu_top,bench_cycles,4117
kvpu_top,bench_macs_per_lane_cycle,1.97
kvpu_top,cell_area_um2,10881.3
kvpu_top,core_area_um2,54047.1
kvpu_top,die_area_um2,137365
kvpu_top,excepted_endpoints,16
kvpu_top,exceptions,7
kvpu_top,hold_slack_ns,0.009068
kvpu_top,max_delays_ns,10.847
kvpu_top,period_ns,0.847
kvpu_top,power_mw,354.165
kvpu_top,setup_slack_ns,0.063074
kvpu_top,synth_cells,43933
kvpu_top,timed_endpoints,64599
kvpu_top,wire_length_um,940754
kvpu_top-g1250,bench_bank_accesses_per_cycle,2.41
kvpu_top-g1250,bench_cycles,4117
kvpu_top-g1250,bench_macs_per_lane_cycle,1.97
kvpu_top-g1250,cell_area_um2,11018.1
kvpu_top-g1250,core_area_um2,54047.1
kvpu_top-g1250,die_area_um2,137365
kvpu_top-g1250,excepted_endpoints,16
kvpu_top-g1250,exceptions,7
kvpu_top-g1250,hold_slack_ns,0.008839
kvpu_top-g1250,max_delays_ns,10.8
kvpu_top-g1250,period_ns,0.8
kvpu_top-g1250,power_mw,373.143
kvpu_top-g1250,setup_slack_ns,0.028226
kvpu_top-g1250,synth_cells,43255
kvpu_top-g1250,timed_endpoints,64619
kvpu_top-g1250,wire_length_um,958751
kvpu_top-m1,bench_bank_accesses_per_cycle,2.41
kvpu_top-m1,bench_cycles,4117
kvpu_top-m1,bench_macs_per_lane_cycle,1.97
kvpu_top-m1,cell_area_um2,10881.3
kvpu_top-m1,core_area_um2,54047.1
kvpu_top-m1,die_area_um2,137365
kvpu_top-m1,excepted_endpoints,16
kvpu_top-m1,exceptions,7
kvpu_top-m1,hold_slack_ns,0.009068
kvpu_top-m1,max_delays_ns,10.847
kvpu_top-m1,period_ns,0.847
kvpu_top-m1,power_mw,354.166
kvpu_top-m1,setup_slack_ns,0.047895
kvpu_top-m1,synth_cells,43656
kvpu_top-m1,timed_endpoints,64609
kvpu_top-m1,wire_length_um,942309
kvpu_top-revb,bench_bank_accesses_per_cycle,2.41
kvpu_top-revb,bench_cycles,4117
kvpu_top-revb,bench_macs_per_lane_cycle,1.97
kvpu_top-revb,cell_area_um2,10865.6
kvpu_top-revb,core_area_um2,54047.1
kvpu_top-revb,die_area_um2,137365
kvpu_top-revb,eco_cells_added_or_moved,352
kvpu_top-revb,excepted_endpoints,16
kvpu_top-revb,exceptions,7
kvpu_top-revb,hold_slack_ns,0.009042
kvpu_top-revb,max_delays_ns,10.847
kvpu_top-revb,period_ns,0.847
kvpu_top-revb,power_mw,354.173
kvpu_top-revb,setup_slack_ns,0.058139
kvpu_top-revb,synth_cells,43933
kvpu_top-revb,timed_endpoints,64599
kvpu_top-revb,wire_length_um,926514
kvpu_top-revb-g1250,bench_bank_accesses_per_cycle,2.41
kvpu_top-revb-g1250,bench_cycles,4117
kvpu_top-revb-g1250,bench_macs_per_lane_cycle,1.97
kvpu_top-revb-g1250,cell_area_um2,10994.5
kvpu_top-revb-g1250,core_area_um2,54047.1
kvpu_top-revb-g1250,die_area_um2,137365
kvpu_top-revb-g1250,eco_cells_added_or_moved,339
kvpu_top-revb-g1250,excepted_endpoints,16
kvpu_top-revb-g1250,exceptions,7
kvpu_top-revb-g1250,hold_slack_ns,0.008848
kvpu_top-revb-g1250,max_delays_ns,10.8
kvpu_top-revb-g1250,period_ns,0.8
kvpu_top-revb-g1250,power_mw,373.144
kvpu_top-revb-g1250,setup_slack_ns,0.028226
kvpu_top-revb-g1250,synth_cells,43255
kvpu_top-revb-g1250,timed_endpoints,64619
kvpu_top-revb-g1250,wire_length_um,944044
kvpu_top-revb-m1,bench_bank_accesses_per_cycle,2.41
kvpu_top-revb-m1,bench_cycles,4117
kvpu_top-revb-m1,bench_macs_per_lane_cycle,1.97
kvpu_top-revb-m1,cell_area_um2,10865.6
kvpu_top-revb-m1,core_area_um2,54047.1
kvpu_top-revb-m1,die_area_um2,137365
kvpu_top-revb-m1,excepted_endpoints,16
kvpu_top-revb-m1,exceptions,7
kvpu_top-revb-m1,hold_slack_ns,0.009042
kvpu_top-revb-m1,max_delays_ns,10.847
kvpu_top-revb-m1,period_ns,0.847
kvpu_top-revb-m1,power_mw,354.174
kvpu_top-revb-m1,setup_slack_ns,0.047207
kvpu_top-revb-m1,synth_cells,43656
kvpu_top-revb-m1,timed_endpoints,64609
kvpu_top-revb-m1,wire_length_um,928070
