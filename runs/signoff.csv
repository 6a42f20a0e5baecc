name,figure,value
txs,bench_batch_x100,220
txs,bench_hit_latency_cycles,7
txs,bench_issue_per_kcycle,999
txs,cell_area_um2,13749.8
txs,core_area_um2,34898.7
txs,die_area_um2,36578.3
txs,excepted_endpoints,0
txs,exceptions,2
txs,hold_slack_ns,0.000109
txs,period_ns,1.0666
txs,power_mw,106.967
txs,setup_slack_ns,-0.01462
txs,synth_cells,77233
txs,timed_endpoints,68716
txs,wire_length_um,1.12199e+06
txs_eco,bench_batch_x100,220
txs_eco,bench_hit_latency_cycles,7
txs_eco,bench_issue_per_kcycle,999
txs_eco,cell_area_um2,13750.5
txs_eco,core_area_um2,34898.7
txs_eco,die_area_um2,36578.3
txs_eco,eco_changed_pct,0.0055826
txs_eco,excepted_endpoints,0
txs_eco,exceptions,2
txs_eco,hold_slack_ns,-0.000904
txs_eco,period_ns,1.0666
txs_eco,power_mw,107.096
txs_eco,setup_slack_ns,-0.012453
txs_eco,synth_cells,77233
txs_eco,timed_endpoints,68716
txs_eco,wire_length_um,1.16606e+06
