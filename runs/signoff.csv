name,figure,value
txs,bench_batch_x100,220
txs,bench_hit_latency_cycles,7
txs,bench_issue_per_kcycle,999
txs,cell_area_um2,13748
txs,core_area_um2,34898.7
txs,die_area_um2,36578.3
txs,excepted_endpoints,0
txs,exceptions,2
txs,hold_slack_ns,-0.01575
txs,period_ns,1.0666
txs,power_mw,106.917
txs,setup_slack_ns,-0.073918
txs,synth_cells,77233
txs,timed_endpoints,68716
txs,wire_length_um,1.12205e+06
