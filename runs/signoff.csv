name,figure,value
port_link,bench_idle_end_ns,10441
port_link,bench_idle_start_ns,8941
port_link,bench_line_rate_pct,99.83
port_link,bench_load_end_ns,6042
port_link,bench_load_start_ns,2042
port_link,bench_wake_ns,88
port_link,cell_area_um2,3210.14
port_link,core_area_um2,5043.51
port_link,die_area_um2,5374.77
port_link,excepted_endpoints,754
port_link,exceptions,24
port_link,hold_slack_ns,0.00967
port_link,max_delays_ns,4.199
port_link,period_ns,1
port_link,power_mw,6.65859
port_link,setup_slack_ns,0.046625
port_link,synth_cells,16771
port_link,timed_endpoints,18038
port_link,wire_length_um,86156.8
