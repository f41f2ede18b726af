name,figure,value
rbd,bench_row_cycles,70
rbd,bench_row_cycles_1024,70
rbd,bench_row_cycles_16,22
rbd,bench_row_cycles_256,22
rbd,cell_area_um2,24095.7
rbd,core_area_um2,61311.8
rbd,die_area_um2,63519.3
rbd,excepted_endpoints,3216
rbd,exceptions,16
rbd,hold_slack_ns,0.000463
rbd,max_delays_ns,1
rbd,period_ns,1
rbd,power_mw,103.467
rbd,setup_slack_ns,-0.001703
rbd,synth_cells,140885
rbd,timed_endpoints,101390
rbd,wire_length_um,1.64868e+06
