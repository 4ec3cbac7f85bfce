name,figure,value
botley,bench_freeze_latency_cycles,7
botley,bench_throughput_pct,100
botley,bench_workload_from_ns,21615
botley,bench_workload_to_ns,51845
botley,cell_area_um2,882103
botley,core_area_um2,5.14382e+06
botley,die_area_um2,8.82732e+06
botley,excepted_endpoints,58754
botley,exceptions,19
botley,hold_slack_ns,-0.272758
botley,max_delays_ns,10
botley,multicycles,10
botley,period_ns,10
botley,power_mw,33.631
botley,setup_slack_ns,0.360154
botley,synth_cells,30773
botley,timed_endpoints,80763
botley,wire_length_um,4.27754e+06
