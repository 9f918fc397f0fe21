name,figure,value
kvpu_cluster,bench_bank_accesses_per_cycle,2.41
kvpu_cluster,bench_cycles,4117
kvpu_cluster,bench_macs_per_lane_cycle,1.97
kvpu_cluster,cell_area_um2,10297.3
kvpu_cluster,core_area_um2,18971.5
kvpu_cluster,die_area_um2,20260.6
kvpu_cluster,excepted_endpoints,0
kvpu_cluster,exceptions,4
kvpu_cluster,hold_slack_ns,0.009395
kvpu_cluster,period_ns,0.847
kvpu_cluster,power_mw,62.7144
kvpu_cluster,setup_slack_ns,0.021902
kvpu_cluster,synth_cells,65708
kvpu_cluster,timed_endpoints,39590
kvpu_cluster,wire_length_um,466490
