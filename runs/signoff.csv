name,figure,value
tre_cluster,bench_capture_rows_per_cycle,1
tre_cluster,bench_cycles,4143
tre_cluster,bench_gate_evals_per_cycle,4
tre_cluster,bench_result_latency_cycles,4
tre_cluster,bench_result_words_per_cycle,1
tre_cluster,bench_sustained_from_ns,327.2
tre_cluster,bench_sustained_to_ns,1350.5
tre_cluster,bench_virus_active_cycles,3506
tre_cluster,bench_virus_from_ns,181.5
tre_cluster,bench_virus_to_ns,3687.5
tre_cluster,cell_area_um2,2605.81
tre_cluster,core_area_um2,90938.3
tre_cluster,die_area_um2,91337.6
tre_cluster,excepted_endpoints,484
tre_cluster,exceptions,20
tre_cluster,hold_slack_ns,0.013239
tre_cluster,max_delays_ns,7.88
tre_cluster,period_ns,1
tre_cluster,power_mw,143.21
tre_cluster,setup_slack_ns,0.029578
tre_cluster,synth_cells,10788
tre_cluster,timed_endpoints,14587
tre_cluster,wire_length_um,334560
tre_tile,bench_capture_rows_per_cycle,1
tre_tile,bench_cycles,4143
tre_tile,bench_gate_evals_per_cycle,4
tre_tile,bench_result_latency_cycles,4
tre_tile,bench_result_words_per_cycle,1
tre_tile,bench_sustained_from_ns,327.2
tre_tile,bench_sustained_to_ns,1350.5
tre_tile,bench_virus_active_cycles,3506
tre_tile,bench_virus_from_ns,181.5
tre_tile,bench_virus_to_ns,3687.5
tre_tile,cell_area_um2,4376.76
tre_tile,core_area_um2,8538.05
tre_tile,die_area_um2,8823.23
tre_tile,excepted_endpoints,4
tre_tile,exceptions,4
tre_tile,hold_slack_ns,0.006516
tre_tile,period_ns,1
tre_tile,power_mw,15.8776
tre_tile,setup_slack_ns,0.011998
tre_tile,synth_cells,26668
tre_tile,timed_endpoints,15618
tre_tile,wire_length_um,252523
