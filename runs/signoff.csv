name,figure,value
argyle_ser,bench_cycles,25381
argyle_ser,bench_nak_latency_core_cycles,52.5
argyle_ser,bench_nak_latency_core_part_cycles,14.1
argyle_ser,bench_nak_latency_ns,52.5
argyle_ser,bench_symbols_per_cycle,16
argyle_ser,cell_area_um2,8553.21
argyle_ser,core_area_um2,26365.8
argyle_ser,die_area_um2,27231.9
argyle_ser,excepted_endpoints,10110
argyle_ser,exceptions,52
argyle_ser,hold_slack_ns,0.007021
argyle_ser,max_delays_ns,6.5
argyle_ser,multicycles,3
argyle_ser,period_ns,1
argyle_ser,power_mw,56.3087
argyle_ser,setup_slack_ns,0.090102
argyle_ser,synth_cells,52382
argyle_ser,timed_endpoints,43615
argyle_ser,wire_length_um,347117
argyle_ser_eco1,bench_cycles,25381
argyle_ser_eco1,bench_nak_latency_core_cycles,52.5
argyle_ser_eco1,bench_nak_latency_core_part_cycles,14.1
argyle_ser_eco1,bench_nak_latency_ns,52.5
argyle_ser_eco1,bench_symbols_per_cycle,16
argyle_ser_eco1,cell_area_um2,8545.4
argyle_ser_eco1,core_area_um2,26365.8
argyle_ser_eco1,die_area_um2,27231.9
argyle_ser_eco1,excepted_endpoints,8908
argyle_ser_eco1,exceptions,52
argyle_ser_eco1,hold_slack_ns,0.003912
argyle_ser_eco1,max_delays_ns,6.5
argyle_ser_eco1,multicycles,3
argyle_ser_eco1,period_ns,1
argyle_ser_eco1,power_mw,56.5097
argyle_ser_eco1,setup_slack_ns,0.083124
argyle_ser_eco1,synth_cells,51727
argyle_ser_eco1,timed_endpoints,43336
argyle_ser_eco1,wire_length_um,350963
