name,figure,value
lodwar_mcs,bench_idle_latency_cycles,6
lodwar_mcs,bench_read_gbps,25.6
lodwar_mcs,cell_area_um2,19648.9
lodwar_mcs,core_area_um2,42668.5
lodwar_mcs,die_area_um2,44510.3
lodwar_mcs,excepted_endpoints,50990
lodwar_mcs,exceptions,11
lodwar_mcs,hold_slack_ns,0.00509
lodwar_mcs,max_delays_ns,11.25
lodwar_mcs,period_ns,1.25
lodwar_mcs,power_mw,117.168
lodwar_mcs,setup_slack_ns,0.033538
lodwar_mcs,synth_cells,139478
lodwar_mcs,timed_endpoints,87984
lodwar_mcs,wire_length_um,1.42411e+06
lodwar_mcs_eco,bench_idle_latency_cycles,6
lodwar_mcs_eco,bench_read_gbps,25.6
lodwar_mcs_eco,cell_area_um2,19651.4
lodwar_mcs_eco,core_area_um2,42395.7
lodwar_mcs_eco,die_area_um2,44231.6
lodwar_mcs_eco,eco_touched_pct,0.35485
lodwar_mcs_eco,excepted_endpoints,50960
lodwar_mcs_eco,exceptions,11
lodwar_mcs_eco,hold_slack_ns,0.001363
lodwar_mcs_eco,max_delays_ns,11.25
lodwar_mcs_eco,period_ns,1.25
lodwar_mcs_eco,power_mw,116.979
lodwar_mcs_eco,setup_slack_ns,0.006892
lodwar_mcs_eco,synth_cells,139064
lodwar_mcs_eco,timed_endpoints,87934
lodwar_mcs_eco,wire_length_um,1.40643e+06
