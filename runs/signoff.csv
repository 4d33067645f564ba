name,figure,value
cluster_icache,bench_fetches_per_kcycle,4000
cluster_icache,bench_latency_cycles,6
cluster_icache,cell_area_um2,9398.76
cluster_icache,core_area_um2,27769.3
cluster_icache,die_area_um2,29257.4
cluster_icache,excepted_endpoints,0
cluster_icache,exceptions,1
cluster_icache,hold_slack_ns,0.00028
cluster_icache,period_ns,0.943
cluster_icache,power_mw,82.2712
cluster_icache,setup_slack_ns,0.005138
cluster_icache,synth_cells,45910
cluster_icache,timed_endpoints,72654
cluster_icache,wire_length_um,654091
