name,figure,value
re_match,bench_anchor_latency_cycles,11
re_match,bench_anchor_latency_spread_cycles,0
re_match,bench_ingress_bytes_per_cycle,8
re_match,bench_short_packet_beats_per_cycle,1
re_match,cell_area_um2,4820.79
re_match,core_area_um2,28051.8
re_match,die_area_um2,28732.3
re_match,excepted_endpoints,0
re_match,exceptions,4
re_match,hold_slack_ns,0.007042
re_match,period_ns,1
re_match,power_mw,46.6689
re_match,setup_slack_ns,0.03652
re_match,synth_cells,22083
re_match,timed_endpoints,28944
re_match,wire_length_um,488105
