name,figure,value
jinsha_bch,bench_clean_sector_cycles,533
jinsha_bch,bench_sector_cycles,1028
jinsha_bch,bench_verdict_latency,3
jinsha_bch,cell_area_um2,1.17886e+06
jinsha_bch,core_area_um2,4.07187e+06
jinsha_bch,die_area_um2,4.16238e+06
jinsha_bch,excepted_endpoints,5112
jinsha_bch,exceptions,16
jinsha_bch,hold_slack_ns,0.061024
jinsha_bch,max_delays_ns,47.6
jinsha_bch,period_ns,7.6
jinsha_bch,power_mw,38.1714
jinsha_bch,setup_slack_ns,0.994012
jinsha_bch,synth_cells,55030
jinsha_bch,timed_endpoints,36322
jinsha_bch,wire_length_um,3.76404e+06
jinsha_bch-a1,bench_clean_sector_cycles,533
jinsha_bch-a1,bench_sector_cycles,1028
jinsha_bch-a1,bench_verdict_latency,3
jinsha_bch-a1,cell_area_um2,1.17886e+06
jinsha_bch-a1,core_area_um2,4.07187e+06
jinsha_bch-a1,die_area_um2,4.16238e+06
jinsha_bch-a1,excepted_endpoints,5188
jinsha_bch-a1,exceptions,18
jinsha_bch-a1,hold_slack_ns,0.060438
jinsha_bch-a1,max_delays_ns,47.3
jinsha_bch-a1,period_ns,7.3
jinsha_bch-a1,power_mw,39.8861
jinsha_bch-a1,setup_slack_ns,-3.08435
jinsha_bch-a1,synth_cells,55135
jinsha_bch-a1,timed_endpoints,36378
jinsha_bch-a1,wire_length_um,3.81979e+06
jinsha_bch-eco,bench_clean_sector_cycles,533
jinsha_bch-eco,bench_sector_cycles,1028
jinsha_bch-eco,bench_verdict_latency,3
jinsha_bch-eco,cell_area_um2,1.17886e+06
jinsha_bch-eco,core_area_um2,4.07187e+06
jinsha_bch-eco,die_area_um2,4.16238e+06
jinsha_bch-eco,excepted_endpoints,5112
jinsha_bch-eco,exceptions,16
jinsha_bch-eco,hold_slack_ns,0.061185
jinsha_bch-eco,max_delays_ns,47.3
jinsha_bch-eco,period_ns,7.3
jinsha_bch-eco,power_mw,39.7055
jinsha_bch-eco,setup_slack_ns,0.694291
jinsha_bch-eco,synth_cells,55030
jinsha_bch-eco,timed_endpoints,36322
jinsha_bch-eco,wire_length_um,3.76397e+06
