name,figure,value
re_encoder,bench_anchor_latency_cycles,11
re_encoder,bench_anchor_latency_spread_cycles,0
re_encoder,bench_ingress_bytes_per_cycle,8
re_encoder,bench_short_packet_beats_per_cycle,1
re_encoder,cell_area_um2,7801.87
re_encoder,core_area_um2,134923
re_encoder,die_area_um2,136878
re_encoder,excepted_endpoints,341
re_encoder,exceptions,11
re_encoder,hold_slack_ns,0.015722
re_encoder,max_delays_ns,1
re_encoder,period_ns,1
re_encoder,power_mw,213.189
re_encoder,setup_slack_ns,0.053895
re_encoder,synth_cells,37588
re_encoder,timed_endpoints,47527
re_encoder,wire_length_um,306924
re_match,bench_anchor_latency_cycles,11
re_match,bench_anchor_latency_spread_cycles,0
re_match,bench_ingress_bytes_per_cycle,8
re_match,bench_short_packet_beats_per_cycle,1
re_match,cell_area_um2,4798.31
re_match,core_area_um2,26516.8
re_match,die_area_um2,27177.1
re_match,excepted_endpoints,0
re_match,exceptions,4
re_match,hold_slack_ns,0.009474
re_match,period_ns,1
re_match,power_mw,48.1492
re_match,setup_slack_ns,0.022569
re_match,synth_cells,22083
re_match,timed_endpoints,28944
re_match,wire_length_um,487410
