name,figure,value
txs,bench_batch_x100,200
txs,bench_hit_latency_cycles,7
txs,bench_issue_per_kcycle,872
txs,cell_area_um2,13370.3
txs,core_area_um2,34898.7
txs,die_area_um2,36578.3
txs,excepted_endpoints,0
txs,exceptions,1
txs,hold_slack_ns,0.000774
txs,period_ns,1.0666
txs,power_mw,104.896
txs,setup_slack_ns,0.000107
txs,synth_cells,77021
txs,timed_endpoints,85260
txs,wire_length_um,981804
txs_eco,bench_batch_x100,200
txs_eco,bench_hit_latency_cycles,7
txs_eco,bench_issue_per_kcycle,872
txs_eco,cell_area_um2,13383.2
txs_eco,core_area_um2,34898.7
txs_eco,die_area_um2,36578.3
txs_eco,eco_changed_pct,0.0580262
txs_eco,excepted_endpoints,0
txs_eco,exceptions,1
txs_eco,hold_slack_ns,0.001155
txs_eco,period_ns,1.0666
txs_eco,power_mw,105.076
txs_eco,setup_slack_ns,-0.000106
txs_eco,synth_cells,77021
txs_eco,timed_endpoints,85260
txs_eco,wire_length_um,1.02601e+06
