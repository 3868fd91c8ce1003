name,figure,value
mpv,bench_cycles_per_node,6.1554
mpv,bench_round_stages,4
mpv,cell_area_um2,9508.19
mpv,core_area_um2,39422
mpv,die_area_um2,41264.9
mpv,excepted_endpoints,16
mpv,exceptions,6
mpv,hold_slack_ns,0.005024
mpv,max_delays_ns,1.7708
mpv,node_interval_ratio,1.0259
mpv,period_ns,0.9375
mpv,power_mw,108.074
mpv,setup_slack_ns,0.020853
mpv,synth_cells,49875
mpv,timed_endpoints,40736
mpv,wire_length_um,1.05005e+06
