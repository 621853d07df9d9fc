name,figure,value
re_encoder,bench_anchor_latency_cycles,11
re_encoder,bench_anchor_latency_spread_cycles,0
re_encoder,bench_ingress_bytes_per_cycle,8
re_encoder,bench_short_packet_beats_per_cycle,1
re_encoder,cell_area_um2,7120.59
re_encoder,core_area_um2,130239
re_encoder,die_area_um2,132140
re_encoder,excepted_endpoints,341
re_encoder,exceptions,11
re_encoder,hold_slack_ns,0.01279
re_encoder,max_delays_ns,1
re_encoder,period_ns,1
re_encoder,power_mw,208.033
re_encoder,setup_slack_ns,0.029822
re_encoder,synth_cells,37648
re_encoder,timed_endpoints,44355
re_encoder,wire_length_um,327122
re_match,bench_anchor_latency_cycles,11
re_match,bench_anchor_latency_spread_cycles,0
re_match,bench_ingress_bytes_per_cycle,8
re_match,bench_short_packet_beats_per_cycle,1
re_match,cell_area_um2,3761.35
re_match,core_area_um2,25538.3
re_match,die_area_um2,26185.7
re_match,excepted_endpoints,0
re_match,exceptions,4
re_match,hold_slack_ns,0.010916
re_match,period_ns,1
re_match,power_mw,46.9888
re_match,setup_slack_ns,0.04432
re_match,synth_cells,17306
re_match,timed_endpoints,27654
re_match,wire_length_um,434985
