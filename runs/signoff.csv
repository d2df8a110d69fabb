name,figure,value
link_top,bench_idle_end_ns,17979
link_top,bench_idle_start_ns,15979
link_top,bench_line_rate_pct,100
link_top,bench_load_end_ns,11285
link_top,bench_load_start_ns,6285
link_top,bench_retry_return_cycles,4
link_top,bench_wake_ns,108
link_top,cell_area_um2,17062
link_top,core_area_um2,141297
link_top,die_area_um2,143003
link_top,excepted_endpoints,3988
link_top,exceptions,14
link_top,hold_slack_ns,0.007083
link_top,max_delays_ns,1
link_top,period_ns,1
link_top,power_mw,141.894
link_top,setup_slack_ns,0.020097
link_top,synth_cells,54958
link_top,timed_endpoints,97512
link_top,wire_length_um,1.56509e+06
link_top_1v2,bench_idle_end_ns,17979
link_top_1v2,bench_idle_start_ns,15979
link_top_1v2,bench_line_rate_pct,100
link_top_1v2,bench_load_end_ns,11285
link_top_1v2,bench_load_start_ns,6285
link_top_1v2,bench_retry_return_cycles,4
link_top_1v2,bench_wake_ns,108
link_top_1v2,cell_area_um2,13245.3
link_top_1v2,core_area_um2,141297
link_top_1v2,die_area_um2,143003
link_top_1v2,excepted_endpoints,3986
link_top_1v2,exceptions,14
link_top_1v2,hold_slack_ns,0.005386
link_top_1v2,max_delays_ns,1
link_top_1v2,period_ns,1
link_top_1v2,power_mw,135.631
link_top_1v2,setup_slack_ns,0.061328
link_top_1v2,synth_cells,54958
link_top_1v2,timed_endpoints,97500
link_top_1v2,wire_length_um,1.43772e+06
link_top_1v3,bench_idle_end_ns,17979
link_top_1v3,bench_idle_start_ns,15979
link_top_1v3,bench_line_rate_pct,100
link_top_1v3,bench_load_end_ns,11285
link_top_1v3,bench_load_start_ns,6285
link_top_1v3,bench_retry_return_cycles,4
link_top_1v3,bench_wake_ns,108
link_top_1v3,cell_area_um2,13411.8
link_top_1v3,core_area_um2,141297
link_top_1v3,die_area_um2,143003
link_top_1v3,excepted_endpoints,4000
link_top_1v3,exceptions,14
link_top_1v3,hold_slack_ns,0.005512
link_top_1v3,max_delays_ns,1
link_top_1v3,period_ns,1
link_top_1v3,power_mw,135.505
link_top_1v3,setup_slack_ns,0.037475
link_top_1v3,synth_cells,55383
link_top_1v3,timed_endpoints,97787
link_top_1v3,wire_length_um,1.44069e+06
link_top_1v4,bench_idle_end_ns,17979
link_top_1v4,bench_idle_start_ns,15979
link_top_1v4,bench_line_rate_pct,100
link_top_1v4,bench_load_end_ns,11285
link_top_1v4,bench_load_start_ns,6285
link_top_1v4,bench_retry_return_cycles,4
link_top_1v4,bench_wake_ns,108
link_top_1v4,cell_area_um2,13586.5
link_top_1v4,core_area_um2,141297
link_top_1v4,die_area_um2,143003
link_top_1v4,excepted_endpoints,3998
link_top_1v4,exceptions,14
link_top_1v4,hold_slack_ns,0.00144
link_top_1v4,max_delays_ns,1
link_top_1v4,period_ns,1
link_top_1v4,power_mw,136.298
link_top_1v4,setup_slack_ns,0.021595
link_top_1v4,synth_cells,55383
link_top_1v4,timed_endpoints,97819
link_top_1v4,wire_length_um,1.45311e+06
link_top_1v5,bench_idle_end_ns,17979
link_top_1v5,bench_idle_start_ns,15979
link_top_1v5,bench_line_rate_pct,100
link_top_1v5,bench_load_end_ns,11285
link_top_1v5,bench_load_start_ns,6285
link_top_1v5,bench_retry_return_cycles,4
link_top_1v5,bench_wake_ns,108
link_top_1v5,cell_area_um2,13494.3
link_top_1v5,core_area_um2,141297
link_top_1v5,die_area_um2,143003
link_top_1v5,excepted_endpoints,3992
link_top_1v5,exceptions,14
link_top_1v5,hold_slack_ns,0.002955
link_top_1v5,max_delays_ns,1
link_top_1v5,period_ns,1
link_top_1v5,power_mw,136.121
link_top_1v5,setup_slack_ns,0.074574
link_top_1v5,synth_cells,55383
link_top_1v5,timed_endpoints,97817
link_top_1v5,wire_length_um,1.45574e+06
link_top_eco1,bench_idle_end_ns,17979
link_top_eco1,bench_idle_start_ns,15979
link_top_eco1,bench_line_rate_pct,100
link_top_eco1,bench_load_end_ns,11285
link_top_eco1,bench_load_start_ns,6285
link_top_eco1,bench_retry_return_cycles,4
link_top_eco1,bench_wake_ns,108
link_top_eco1,cell_area_um2,17062
link_top_eco1,core_area_um2,141297
link_top_eco1,die_area_um2,143003
link_top_eco1,excepted_endpoints,3988
link_top_eco1,exceptions,14
link_top_eco1,hold_slack_ns,0.007083
link_top_eco1,max_delays_ns,1
link_top_eco1,period_ns,1
link_top_eco1,power_mw,141.997
link_top_eco1,setup_slack_ns,0.020097
link_top_eco1,synth_cells,54958
link_top_eco1,timed_endpoints,97512
link_top_eco1,wire_length_um,1.56509e+06
port_link,bench_idle_end_ns,10646
port_link,bench_idle_start_ns,9146
port_link,bench_line_rate_pct,99.83
port_link,bench_load_end_ns,6042
port_link,bench_load_start_ns,2042
port_link,bench_wake_ns,87
port_link,cell_area_um2,3191.78
port_link,core_area_um2,4959.77
port_link,die_area_um2,5288.34
port_link,excepted_endpoints,754
port_link,exceptions,24
port_link,hold_slack_ns,0.007244
port_link,max_delays_ns,4.199
port_link,period_ns,1
port_link,power_mw,6.68094
port_link,setup_slack_ns,0.057333
port_link,synth_cells,16606
port_link,timed_endpoints,17990
port_link,wire_length_um,87451.1
port_link_1v3,bench_idle_end_ns,10604
port_link_1v3,bench_idle_start_ns,9104
port_link_1v3,bench_line_rate_pct,99.83
port_link_1v3,bench_load_end_ns,6042
port_link_1v3,bench_load_start_ns,2042
port_link_1v3,bench_wake_ns,88
port_link_1v3,cell_area_um2,3260.88
port_link_1v3,core_area_um2,4959.77
port_link_1v3,die_area_um2,5288.34
port_link_1v3,excepted_endpoints,762
port_link_1v3,exceptions,24
port_link_1v3,hold_slack_ns,0.00954
port_link_1v3,max_delays_ns,4.199
port_link_1v3,period_ns,1
port_link_1v3,power_mw,6.76325
port_link_1v3,setup_slack_ns,0.053133
port_link_1v3,synth_cells,16961
port_link_1v3,timed_endpoints,18206
port_link_1v3,wire_length_um,88952.3
port_link_1v4,bench_idle_end_ns,10604
port_link_1v4,bench_idle_start_ns,9104
port_link_1v4,bench_line_rate_pct,99.83
port_link_1v4,bench_load_end_ns,6042
port_link_1v4,bench_load_start_ns,2042
port_link_1v4,bench_wake_ns,88
port_link_1v4,cell_area_um2,3276.77
port_link_1v4,core_area_um2,4959.77
port_link_1v4,die_area_um2,5288.34
port_link_1v4,excepted_endpoints,788
port_link_1v4,exceptions,24
port_link_1v4,hold_slack_ns,0.010026
port_link_1v4,max_delays_ns,4.199
port_link_1v4,period_ns,1
port_link_1v4,power_mw,6.77728
port_link_1v4,setup_slack_ns,0.08514
port_link_1v4,synth_cells,16961
port_link_1v4,timed_endpoints,18266
port_link_1v4,wire_length_um,89286.4
port_link_1v5,bench_idle_end_ns,10729
port_link_1v5,bench_idle_start_ns,9229
port_link_1v5,bench_line_rate_pct,100
port_link_1v5,bench_load_end_ns,6042
port_link_1v5,bench_load_start_ns,2042
port_link_1v5,bench_wake_ns,88
port_link_1v5,cell_area_um2,3288.78
port_link_1v5,core_area_um2,4959.77
port_link_1v5,die_area_um2,5288.34
port_link_1v5,excepted_endpoints,800
port_link_1v5,exceptions,24
port_link_1v5,hold_slack_ns,0.00888
port_link_1v5,max_delays_ns,4.199
port_link_1v5,period_ns,1
port_link_1v5,power_mw,6.78426
port_link_1v5,setup_slack_ns,0.087193
port_link_1v5,synth_cells,17112
port_link_1v5,timed_endpoints,18306
port_link_1v5,wire_length_um,89057.2
port_link_eco1,bench_idle_end_ns,10646
port_link_eco1,bench_idle_start_ns,9146
port_link_eco1,bench_line_rate_pct,99.83
port_link_eco1,bench_load_end_ns,6042
port_link_eco1,bench_load_start_ns,2042
port_link_eco1,bench_wake_ns,87
port_link_eco1,cell_area_um2,3187.6
port_link_eco1,core_area_um2,4959.77
port_link_eco1,die_area_um2,5288.34
port_link_eco1,excepted_endpoints,754
port_link_eco1,exceptions,24
port_link_eco1,hold_slack_ns,0.008673
port_link_eco1,max_delays_ns,4.199
port_link_eco1,period_ns,1
port_link_eco1,power_mw,6.69379
port_link_eco1,setup_slack_ns,0.057332
port_link_eco1,synth_cells,16572
port_link_eco1,timed_endpoints,17990
port_link_eco1,wire_length_um,92400.6
