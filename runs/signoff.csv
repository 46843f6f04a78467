name,figure,value
attn_lane,bench_cycles,24576
attn_lane,bench_scores_per_kcycle,1000
attn_lane,cell_area_um2,9735.74
attn_lane,core_area_um2,15701.6
attn_lane,die_area_um2,16250.9
attn_lane,excepted_endpoints,0
attn_lane,exceptions,4
attn_lane,hold_slack_ns,0.001343
attn_lane,period_ns,1.111
attn_lane,power_mw,23.5543
attn_lane,setup_slack_ns,0.007219
attn_lane,synth_cells,66542
attn_lane,timed_endpoints,40818
attn_lane,wire_length_um,285263
attn_top,bench_cycles,24576
attn_top,bench_scores_per_kcycle,1000
attn_top,cell_area_um2,5969.52
attn_top,core_area_um2,209654
attn_top,die_area_um2,213632
attn_top,excepted_endpoints,336
attn_top,exceptions,16
attn_top,hold_slack_ns,0.000904
attn_top,max_delays_ns,15.111
attn_top,period_ns,1.111
attn_top,power_mw,307.107
attn_top,setup_slack_ns,0.004377
attn_top,synth_cells,21819
attn_top,timed_endpoints,32256
attn_top,wire_length_um,938905
