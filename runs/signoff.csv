name,figure,value
egress_shaper,bench_latency_cycles,15
egress_shaper,bench_read_rate_pct,100
egress_shaper,bench_write_rate_pct,100
egress_shaper,cell_area_um2,15270.7
egress_shaper,core_area_um2,94982.3
egress_shaper,die_area_um2,97721
egress_shaper,excepted_endpoints,946
egress_shaper,exceptions,15
egress_shaper,hold_slack_ns,0.002136
egress_shaper,max_delays_ns,2.142
egress_shaper,period_ns,0.714
egress_shaper,power_mw,358.838
egress_shaper,setup_slack_ns,0.03584
egress_shaper,synth_cells,63576
egress_shaper,timed_endpoints,121640
egress_shaper,wire_length_um,1.62758e+06
egress_shaper_lost_count,bench_latency_cycles,15
egress_shaper_lost_count,bench_read_rate_pct,100
egress_shaper_lost_count,bench_write_rate_pct,100
egress_shaper_lost_count,cell_area_um2,15217.9
egress_shaper_lost_count,core_area_um2,94982.3
egress_shaper_lost_count,die_area_um2,97721
egress_shaper_lost_count,excepted_endpoints,940
egress_shaper_lost_count,exceptions,15
egress_shaper_lost_count,hold_slack_ns,0.002575
egress_shaper_lost_count,max_delays_ns,2.142
egress_shaper_lost_count,period_ns,0.714
egress_shaper_lost_count,power_mw,359.099
egress_shaper_lost_count,setup_slack_ns,0.028568
egress_shaper_lost_count,synth_cells,62476
egress_shaper_lost_count,timed_endpoints,121577
egress_shaper_lost_count,wire_length_um,1.63615e+06
