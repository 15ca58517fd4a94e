name,figure,value
txd,bench_hit_latency_cycles,9
txd,bench_quads_per_cycle,0.865
txd,cell_area_um2,12136.4
txd,core_area_um2,38028.4
txd,die_area_um2,39780.8
txd,excepted_endpoints,171
txd,exceptions,11
txd,hold_slack_ns,0.006462
txd,max_delays_ns,3.6
txd,period_ns,1
txd,power_mw,89.2418
txd,setup_slack_ns,0.022845
txd,synth_cells,70199
txd,timed_endpoints,80186
txd,wire_length_um,808582
