name,figure,value
medora_pbm,cell_area_um2,7182.92
medora_pbm,core_area_um2,505469
medora_pbm,die_area_um2,508640
medora_pbm,excepted_endpoints,18101
medora_pbm,exceptions,15
medora_pbm,hold_slack_ns,-0.39499
medora_pbm,max_delays_ns,1.176
medora_pbm,period_ns,1.176
medora_pbm,power_mw,634.525
medora_pbm,setup_slack_ns,-0.696547
medora_pbm,synth_cells,36277
medora_pbm,timed_endpoints,35469
pbm_slice,bench_beat_rate_pct,31
pbm_slice,bench_deq_latency_max,9
pbm_slice,bench_evict_rate_pct,60.3
pbm_slice,bench_restore_rate_pct,45.7
pbm_slice,cell_area_um2,11614.2
pbm_slice,core_area_um2,42018.4
pbm_slice,die_area_um2,43838
pbm_slice,excepted_endpoints,12175
pbm_slice,exceptions,5
pbm_slice,hold_slack_ns,-0.151746
pbm_slice,period_ns,1.176
pbm_slice,power_mw,140.707
pbm_slice,setup_slack_ns,-0.825071
pbm_slice,synth_cells,66725
pbm_slice,timed_endpoints,41177
pbm_slice,wire_length_um,1.3769e+06
