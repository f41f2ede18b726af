name,figure,value
rbd,bench_row_cycles,70
rbd,bench_row_cycles_1024,70
rbd,bench_row_cycles_16,22
rbd,bench_row_cycles_256,22
rbd,cell_area_um2,23863.7
rbd,core_area_um2,61229.7
rbd,die_area_um2,63436
rbd,excepted_endpoints,3216
rbd,exceptions,16
rbd,hold_slack_ns,0.001269
rbd,max_delays_ns,1
rbd,period_ns,1
rbd,power_mw,102.7
rbd,setup_slack_ns,0.00525
rbd,synth_cells,141401
rbd,timed_endpoints,101392
rbd,wire_length_um,1.58399e+06
