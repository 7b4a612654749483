name,figure,value
qrd,bench_group_cycles,509
qrd,bench_idle_end_ns,9438
qrd,bench_idle_start_ns,4348
qrd,bench_pair_cycles,258
qrd,cell_area_um2,18767.9
qrd,core_area_um2,50326.3
qrd,die_area_um2,51380.2
qrd,excepted_endpoints,456
qrd,exceptions,14
qrd,hold_slack_ns,0.007097
qrd,max_delays_ns,1
qrd,period_ns,1.01725
qrd,power_mw,123.079
qrd,setup_slack_ns,0.005664
qrd,synth_cells,131985
qrd,timed_endpoints,68436
qrd,wire_length_um,717836
qrd-b0,bench_group_cycles,509
qrd-b0,bench_idle_end_ns,9438
qrd-b0,bench_idle_start_ns,4348
qrd-b0,bench_pair_cycles,258
qrd-b0,cell_area_um2,18846
qrd-b0,core_area_um2,50326.3
qrd-b0,die_area_um2,51380.2
qrd-b0,excepted_endpoints,456
qrd-b0,exceptions,14
qrd-b0,hold_slack_ns,0.003684
qrd-b0,max_delays_ns,1
qrd-b0,moved_cells_pct,0.0113649
qrd-b0,period_ns,1.01725
qrd-b0,power_mw,123.259
qrd-b0,setup_slack_ns,0.015682
qrd-b0,synth_cells,131985
qrd-b0,timed_endpoints,68436
qrd-b0,wire_length_um,718199
