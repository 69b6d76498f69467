name,figure,value
egr_port,bench_latency_cycles,11
egr_port,bench_line_rate_pct,127.5
egr_port,cell_area_um2,6168.91
egr_port,core_area_um2,22404.2
egr_port,die_area_um2,22748.3
egr_port,excepted_endpoints,0
egr_port,exceptions,4
egr_port,hold_slack_ns,0.011761
egr_port,period_ns,0.8888
egr_port,power_mw,37.4996
egr_port,setup_slack_ns,0.016571
egr_port,synth_cells,28854
egr_port,timed_endpoints,38452
egr_port,wire_length_um,283280
egr_port_revb,bench_latency_cycles,11
egr_port_revb,bench_line_rate_pct,127.5
egr_port_revb,bench_threshold_latency_cycles,12
egr_port_revb,cell_area_um2,6168.91
egr_port_revb,core_area_um2,22404.2
egr_port_revb,die_area_um2,22748.3
egr_port_revb,excepted_endpoints,0
egr_port_revb,exceptions,4
egr_port_revb,hold_slack_ns,0.011217
egr_port_revb,period_ns,0.8888
egr_port_revb,power_mw,37.5035
egr_port_revb,setup_slack_ns,0.015261
egr_port_revb,synth_cells,28820
egr_port_revb,timed_endpoints,38456
egr_port_revb,wire_length_um,283886
egr_top,bench_latency_cycles,11
egr_top,bench_line_rate_pct,127.5
egr_top,cell_area_um2,7581.47
egr_top,core_area_um2,268849
egr_top,die_area_um2,271517
egr_top,excepted_endpoints,460
egr_top,exceptions,17
egr_top,hold_slack_ns,0.004499
egr_top,max_delays_ns,0.8888
egr_top,period_ns,0.8888
egr_top,power_mw,354.489
egr_top,setup_slack_ns,0.004921
egr_top,synth_cells,8859
egr_top,timed_endpoints,30035
egr_top,wire_length_um,1.97712e+06
egr_top_revb,bench_latency_cycles,11
egr_top_revb,bench_line_rate_pct,127.5
egr_top_revb,bench_threshold_latency_cycles,12
egr_top_revb,cell_area_um2,7587.02
egr_top_revb,core_area_um2,268849
egr_top_revb,die_area_um2,271517
egr_top_revb,excepted_endpoints,460
egr_top_revb,exceptions,17
egr_top_revb,hold_slack_ns,0.005366
egr_top_revb,max_delays_ns,0.8888
egr_top_revb,period_ns,0.8888
egr_top_revb,power_mw,354.748
egr_top_revb,setup_slack_ns,0.003665
egr_top_revb,synth_cells,8859
egr_top_revb,timed_endpoints,30035
egr_top_revb,wire_length_um,1.9754e+06
