name,figure,value
txd,bench_hit_latency_cycles,9
txd,bench_quads_per_cycle,0.864
txd,cell_area_um2,12116.6
txd,core_area_um2,38028.4
txd,die_area_um2,39780.8
txd,excepted_endpoints,171
txd,exceptions,10
txd,hold_slack_ns,0.003982
txd,max_delays_ns,1
txd,period_ns,1
txd,power_mw,89.4718
txd,setup_slack_ns,0.021656
txd,synth_cells,70342
txd,timed_endpoints,80231
txd,wire_length_um,823076
