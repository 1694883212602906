name,figure,value
millau_t1,bench_cycles,45898
millau_t1,bench_msamples_per_s,26.42
millau_t1,cell_area_um2,599355
millau_t1,core_area_um2,6.43258e+06
millau_t1,die_area_um2,6.56286e+06
millau_t1,excepted_endpoints,250
millau_t1,exceptions,10
millau_t1,hold_slack_ns,0.124711
millau_t1,max_delays_ns,13.3
millau_t1,period_ns,13.333
millau_t1,power_mw,140.951
millau_t1,setup_slack_ns,0.934776
millau_t1,synth_cells,54728
millau_t1,timed_endpoints,52304
millau_t1,wire_length_um,3.09167e+06
millau_t1_83mhz,bench_cycles,45898
millau_t1_83mhz,bench_msamples_per_s,29.36
millau_t1_83mhz,cell_area_um2,616848
millau_t1_83mhz,core_area_um2,6.43258e+06
millau_t1_83mhz,die_area_um2,6.56286e+06
millau_t1_83mhz,excepted_endpoints,240
millau_t1_83mhz,exceptions,10
millau_t1_83mhz,hold_slack_ns,0.114935
millau_t1_83mhz,max_delays_ns,12
millau_t1_83mhz,period_ns,12
millau_t1_83mhz,power_mw,150.891
millau_t1_83mhz,setup_slack_ns,1.08835
millau_t1_83mhz,synth_cells,55875
millau_t1_83mhz,timed_endpoints,52333
millau_t1_83mhz,wire_length_um,3.13437e+06
millau_t1_83mhz_low_power,bench_cycles,45898
millau_t1_83mhz_low_power,bench_msamples_per_s,29.36
millau_t1_83mhz_low_power,cell_area_um2,585990
millau_t1_83mhz_low_power,core_area_um2,6.43258e+06
millau_t1_83mhz_low_power,die_area_um2,6.56286e+06
millau_t1_83mhz_low_power,excepted_endpoints,240
millau_t1_83mhz_low_power,exceptions,10
millau_t1_83mhz_low_power,hold_slack_ns,0.042004
millau_t1_83mhz_low_power,max_delays_ns,12
millau_t1_83mhz_low_power,period_ns,12
millau_t1_83mhz_low_power,power_mw,114.965
millau_t1_83mhz_low_power,setup_slack_ns,0.521228
millau_t1_83mhz_low_power,synth_cells,51772
millau_t1_83mhz_low_power,timed_endpoints,52738
millau_t1_83mhz_low_power,wire_length_um,3.00644e+06
millau_t1_compact,bench_cycles,45898
millau_t1_compact,bench_msamples_per_s,29.36
millau_t1_compact,cell_area_um2,604326
millau_t1_compact,core_area_um2,5.12968e+06
millau_t1_compact,die_area_um2,5.24229e+06
millau_t1_compact,excepted_endpoints,252
millau_t1_compact,exceptions,10
millau_t1_compact,hold_slack_ns,0.113938
millau_t1_compact,max_delays_ns,12
millau_t1_compact,period_ns,12
millau_t1_compact,power_mw,118.817
millau_t1_compact,setup_slack_ns,0.801046
millau_t1_compact,synth_cells,51705
millau_t1_compact,timed_endpoints,52744
millau_t1_compact,wire_length_um,3.15004e+06
millau_t1_eco1,bench_cycles,45898
millau_t1_eco1,bench_msamples_per_s,26.42
millau_t1_eco1,cell_area_um2,599877
millau_t1_eco1,core_area_um2,6.43258e+06
millau_t1_eco1,die_area_um2,6.56286e+06
millau_t1_eco1,excepted_endpoints,252
millau_t1_eco1,exceptions,10
millau_t1_eco1,hold_slack_ns,0.124711
millau_t1_eco1,max_delays_ns,13.3
millau_t1_eco1,period_ns,13.333
millau_t1_eco1,power_mw,140.99
millau_t1_eco1,setup_slack_ns,0.935416
millau_t1_eco1,synth_cells,53394
millau_t1_eco1,timed_endpoints,52339
millau_t1_eco1,wire_length_um,3.09994e+06
