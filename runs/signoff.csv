name,figure,value
egress_shaper,bench_latency_cycles,15
egress_shaper,bench_read_rate_pct,100
egress_shaper,bench_write_rate_pct,100
egress_shaper,cell_area_um2,15150.5
egress_shaper,core_area_um2,94982.3
egress_shaper,die_area_um2,97721
egress_shaper,excepted_endpoints,940
egress_shaper,exceptions,15
egress_shaper,hold_slack_ns,0.002575
egress_shaper,max_delays_ns,2.142
egress_shaper,period_ns,0.714
egress_shaper,power_mw,359.058
egress_shaper,setup_slack_ns,0.029584
egress_shaper,synth_cells,62283
egress_shaper,timed_endpoints,121217
egress_shaper,wire_length_um,1.62541e+06
