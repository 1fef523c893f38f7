name,figure,value
hasp_arb,bench_grants_per_slot,32
hasp_arb,bench_idle_end_ns,2107.2
hasp_arb,bench_idle_start_ns,187.2
hasp_arb,bench_max_latency_cycles,15
hasp_arb,bench_workload_end_ns,3631.2
hasp_arb,bench_workload_start_ns,1713.6
hasp_arb,cell_area_um2,10456.1
hasp_arb,core_area_um2,28964
hasp_arb,die_area_um2,30485
hasp_arb,excepted_endpoints,390
hasp_arb,exceptions,20
hasp_arb,hold_slack_ns,0.004991
hasp_arb,max_delays_ns,15.2
hasp_arb,period_ns,1.2
hasp_arb,power_mw,112.357
hasp_arb,setup_slack_ns,0.008114
hasp_arb,synth_cells,81018
hasp_arb,timed_endpoints,32548
hasp_arb,wire_length_um,617939
