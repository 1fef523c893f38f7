name,figure,value
hasp_arb,bench_grants_per_slot,32
hasp_arb,bench_idle_end_ns,2107.2
hasp_arb,bench_idle_start_ns,187.2
hasp_arb,bench_max_latency_cycles,15
hasp_arb,bench_workload_end_ns,3631.2
hasp_arb,bench_workload_start_ns,1713.6
hasp_arb,cell_area_um2,10381
hasp_arb,cell_power_mw,19.047
hasp_arb,core_area_um2,28964
hasp_arb,die_area_um2,30485
hasp_arb,excepted_endpoints,390
hasp_arb,exceptions,20
hasp_arb,hold_slack_ns,0.007312
hasp_arb,max_delays_ns,15.2
hasp_arb,period_ns,1.2
hasp_arb,power_mw,116.914
hasp_arb,setup_slack_ns,0.007009
hasp_arb,synth_cells,80716
hasp_arb,timed_endpoints,32528
hasp_arb,wire_length_um,604488
hasp_arb_eco,bench_grants_per_slot,32
hasp_arb_eco,bench_idle_end_ns,2107.2
hasp_arb_eco,bench_idle_start_ns,187.2
hasp_arb_eco,bench_max_latency_cycles,15
hasp_arb_eco,bench_workload_end_ns,3631.2
hasp_arb_eco,bench_workload_start_ns,1713.6
hasp_arb_eco,cell_area_um2,10400.3
hasp_arb_eco,cell_power_mw,19.069
hasp_arb_eco,core_area_um2,28964
hasp_arb_eco,die_area_um2,30485
hasp_arb_eco,eco_cells_added_moved,167
hasp_arb_eco,excepted_endpoints,396
hasp_arb_eco,exceptions,20
hasp_arb_eco,hold_slack_ns,0.009337
hasp_arb_eco,max_delays_ns,15.2
hasp_arb_eco,period_ns,1.2
hasp_arb_eco,power_mw,116.936
hasp_arb_eco,setup_slack_ns,0.006945
hasp_arb_eco,synth_cells,80975
hasp_arb_eco,timed_endpoints,32540
hasp_arb_eco,wire_length_um,606282
hasp_arb_metal,bench_grants_per_slot,32
hasp_arb_metal,bench_idle_end_ns,2107.2
hasp_arb_metal,bench_idle_start_ns,187.2
hasp_arb_metal,bench_max_latency_cycles,15
hasp_arb_metal,bench_workload_end_ns,3631.2
hasp_arb_metal,bench_workload_start_ns,1713.6
hasp_arb_metal,cell_area_um2,10381
hasp_arb_metal,cell_power_mw,19.0471
hasp_arb_metal,core_area_um2,28964
hasp_arb_metal,die_area_um2,30485
hasp_arb_metal,excepted_endpoints,390
hasp_arb_metal,exceptions,20
hasp_arb_metal,hold_slack_ns,0.009311
hasp_arb_metal,max_delays_ns,15.2
hasp_arb_metal,period_ns,1.2
hasp_arb_metal,power_mw,116.914
hasp_arb_metal,setup_slack_ns,0.007009
hasp_arb_metal,synth_cells,81080
hasp_arb_metal,timed_endpoints,32528
hasp_arb_metal,wire_length_um,604642
