name,figure,value
millau_t1,bench_cycles,45898
millau_t1,bench_msamples_per_s,26.42
millau_t1,cell_area_um2,598321
millau_t1,core_area_um2,6.43258e+06
millau_t1,die_area_um2,6.56286e+06
millau_t1,excepted_endpoints,234
millau_t1,exceptions,11
millau_t1,hold_slack_ns,0.065594
millau_t1,max_delays_ns,13.3
millau_t1,period_ns,13.333
millau_t1,power_mw,140.539
millau_t1,setup_slack_ns,0.911123
millau_t1,synth_cells,54728
millau_t1,timed_endpoints,42016
millau_t1,wire_length_um,3.09208e+06
