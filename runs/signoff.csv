name,figure,value
vcor_part,bench_ingress_latency_max,5
vcor_part,bench_ingress_latency_min,5
vcor_part,bench_readout_cycles,1077
vcor_part,bench_snapshot_cycles,3
vcor_part,cell_area_um2,4480.39
vcor_part,core_area_um2,8526.68
vcor_part,die_area_um2,9343.16
vcor_part,excepted_endpoints,0
vcor_part,exceptions,4
vcor_part,hold_slack_ns,0.009297
vcor_part,period_ns,1
vcor_part,power_mw,23.6471
vcor_part,setup_slack_ns,0.036714
vcor_part,synth_cells,31167
vcor_part,timed_endpoints,18228
vcor_part,wire_length_um,125631
vcor_top,bench_ingress_latency_max,5
vcor_top,bench_ingress_latency_min,5
vcor_top,bench_readout_cycles,1077
vcor_top,bench_snapshot_cycles,3
vcor_top,cell_area_um2,7003.49
vcor_top,core_area_um2,73206.1
vcor_top,die_area_um2,74400.9
vcor_top,excepted_endpoints,0
vcor_top,exceptions,4
vcor_top,hold_slack_ns,0.010189
vcor_top,ingress_latency_spread,0
vcor_top,period_ns,1
vcor_top,power_mw,129.079
vcor_top,setup_slack_ns,0.023784
vcor_top,synth_cells,37300
vcor_top,timed_endpoints,35648
vcor_top,wire_length_um,421810
vcor_top_eco1,bench_ingress_latency_max,5
vcor_top_eco1,bench_ingress_latency_min,5
vcor_top_eco1,bench_readout_cycles,1077
vcor_top_eco1,bench_snapshot_cycles,3
vcor_top_eco1,cell_area_um2,6990.28
vcor_top_eco1,core_area_um2,73206.1
vcor_top_eco1,die_area_um2,74400.9
vcor_top_eco1,excepted_endpoints,0
vcor_top_eco1,exceptions,4
vcor_top_eco1,hold_slack_ns,0.012657
vcor_top_eco1,ingress_latency_spread,0
vcor_top_eco1,period_ns,1
vcor_top_eco1,power_mw,128.967
vcor_top_eco1,setup_slack_ns,0.014888
vcor_top_eco1,synth_cells,37300
vcor_top_eco1,timed_endpoints,35648
vcor_top_eco1,wire_length_um,421309
