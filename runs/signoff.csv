name,figure,value
kayes_topn,bench_boundary_cycles,11
kayes_topn,bench_dense_ingest_gbps,67.482
kayes_topn,bench_drain_interval_cycles,2
kayes_topn,bench_ingest_gbps,68.267
kayes_topn,bench_lone_boundary_cycles,5
kayes_topn,cell_area_um2,8809.72
kayes_topn,core_area_um2,47143.3
kayes_topn,die_area_um2,47626.6
kayes_topn,excepted_endpoints,8
kayes_topn,exceptions,8
kayes_topn,hold_slack_ns,0.005003
kayes_topn,max_delays_ns,2.8125
kayes_topn,period_ns,0.9375
kayes_topn,power_mw,67.6674
kayes_topn,setup_slack_ns,0.003593
kayes_topn,synth_cells,56573
kayes_topn,timed_endpoints,40396
kayes_topn,wire_length_um,642807
