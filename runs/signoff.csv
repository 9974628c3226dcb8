name,figure,value
arles_rtr,bench_head_latency_cycles,5
arles_rtr,bench_local_output_pct,100
arles_rtr,bench_port_throughput_mean_pct,99.9
arles_rtr,bench_port_throughput_pct,99.4
arles_rtr,bench_reduce_five_int32_pct,106.8
arles_rtr,bench_reduce_four_bf16_pct,100
arles_rtr,bench_reduce_pairs_worst_pct,100
arles_rtr,bench_reduce_throughput_pct,100
arles_rtr,bench_reduce_two_fp32_pct,100
arles_rtr,bench_reduce_two_int32_pct,105.9
arles_rtr,cell_area_um2,23604.6
arles_rtr,core_area_um2,77145.1
arles_rtr,die_area_um2,78374.4
arles_rtr,hold_slack_ns,-0.065681
arles_rtr,period_ns,0.943
arles_rtr,power_mw,176.276
arles_rtr,setup_slack_ns,-0.535946
arles_rtr,synth_cells,121133
arles_rtr,wire_length_um,2.11375e+06
