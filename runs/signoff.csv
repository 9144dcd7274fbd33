name,figure,value
gather,bench_line_cycles,8
gather,bench_return_cycles,9
gather,cell_area_um2,16041.8
gather,core_area_um2,33722.8
gather,die_area_um2,34537.5
gather,excepted_endpoints,8
gather,exceptions,8
gather,hold_slack_ns,-0.197987
gather,max_delays_ns,2.727
gather,period_ns,0.909
gather,power_mw,121.826
gather,setup_slack_ns,-0.077591
gather,synth_cells,102200
gather,timed_endpoints,64618
gather,wire_length_um,840583
