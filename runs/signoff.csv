name,figure,value
simtile,bench_cycles,51970
simtile,bench_dot_units,2
simtile,bench_slice_cycles,16384
simtile,cell_area_um2,8083.98
simtile,core_area_um2,36447.7
simtile,die_area_um2,38118
simtile,excepted_endpoints,4
simtile,exceptions,6
simtile,hold_slack_ns,0.009557
simtile,max_delays_ns,11.176
simtile,period_ns,1.176
simtile,power_mw,90.9248
simtile,setup_slack_ns,0.042777
simtile,slice_cycles_at_four_units,8192
simtile,synth_cells,48895
simtile,timed_endpoints,36762
simtile,wire_length_um,364573
