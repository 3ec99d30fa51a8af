name,figure,value
egress_shaper,bench_latency_cycles,15
egress_shaper,bench_read_rate_pct,100
egress_shaper,bench_write_rate_pct,100
egress_shaper,cell_area_um2,15874.5
egress_shaper,core_area_um2,94982.3
egress_shaper,die_area_um2,97721
egress_shaper,excepted_endpoints,940
egress_shaper,exceptions,15
egress_shaper,hold_slack_ns,0.004787
egress_shaper,max_delays_ns,2.142
egress_shaper,period_ns,0.714
egress_shaper,power_mw,360.447
egress_shaper,setup_slack_ns,0.028659
egress_shaper,synth_cells,62283
egress_shaper,timed_endpoints,121217
egress_shaper,wire_length_um,1.60786e+06
