name,figure,value
re_encoder,bench_anchor_latency_cycles,11
re_encoder,bench_anchor_latency_spread_cycles,0
re_encoder,bench_ingress_bytes_per_cycle,8
re_encoder,bench_short_packet_beats_per_cycle,1
re_encoder,cell_area_um2,7708.93
re_encoder,core_area_um2,134923
re_encoder,die_area_um2,136878
re_encoder,excepted_endpoints,341
re_encoder,exceptions,11
re_encoder,hold_slack_ns,0.015919
re_encoder,max_delays_ns,1
re_encoder,period_ns,1
re_encoder,power_mw,212.923
re_encoder,setup_slack_ns,0.031115
re_encoder,synth_cells,37569
re_encoder,timed_endpoints,47527
re_encoder,wire_length_um,301419
re_match,bench_anchor_latency_cycles,11
re_match,bench_anchor_latency_spread_cycles,0
re_match,bench_ingress_bytes_per_cycle,8
re_match,bench_short_packet_beats_per_cycle,1
re_match,cell_area_um2,4728.8
re_match,core_area_um2,26516.8
re_match,die_area_um2,27177.1
re_match,excepted_endpoints,0
re_match,exceptions,4
re_match,hold_slack_ns,0.011689
re_match,period_ns,1
re_match,power_mw,48.1084
re_match,setup_slack_ns,0.050908
re_match,synth_cells,22083
re_match,timed_endpoints,28944
re_match,wire_length_um,484881
