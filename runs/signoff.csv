name,figure,value
gather,bench_line_cycles,8
gather,bench_return_cycles,9
gather,cell_area_um2,17050
gather,core_area_um2,33722.8
gather,die_area_um2,34537.5
gather,excepted_endpoints,6682
gather,exceptions,12
gather,hold_slack_ns,0.002786
gather,max_delays_ns,12.727
gather,period_ns,0.909
gather,power_mw,126.251
gather,setup_slack_ns,-0.000516
gather,synth_cells,101877
gather,timed_endpoints,65508
gather,wire_length_um,875050
