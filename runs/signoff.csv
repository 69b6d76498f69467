name,figure,value
egr_port,bench_latency_cycles,11
egr_port,bench_line_rate_pct,127.5
egr_port,cell_area_um2,6164.16
egr_port,core_area_um2,22404.2
egr_port,die_area_um2,22748.3
egr_port,excepted_endpoints,0
egr_port,exceptions,4
egr_port,hold_slack_ns,0.013649
egr_port,period_ns,0.8888
egr_port,power_mw,37.4694
egr_port,setup_slack_ns,0.046744
egr_port,synth_cells,28854
egr_port,timed_endpoints,38452
egr_port,wire_length_um,284176
