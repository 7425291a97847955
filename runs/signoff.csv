name,figure,value
simtile,bench_cycles,51970
simtile,bench_dot_units,2
simtile,bench_slice_cycles,16384
simtile,cell_area_um2,7702.75
simtile,core_area_um2,36447.7
simtile,die_area_um2,38118
simtile,die_aspect,1.10465
simtile,excepted_endpoints,4
simtile,exceptions,6
simtile,hold_slack_ns,0.007805
simtile,max_delays_ns,11.176
simtile,period_ns,1.176
simtile,power_mw,90.8622
simtile,setup_slack_ns,0.039202
simtile,slice_cycles_at_four_units,8192
simtile,synth_cells,49618
simtile,timed_endpoints,37194
simtile,wire_length_um,371041
simtile_1ghz,bench_cycles,51970
simtile_1ghz,bench_dot_units,2
simtile_1ghz,bench_slice_cycles,16384
simtile_1ghz,cell_area_um2,7786.17
simtile_1ghz,core_area_um2,36447.7
simtile_1ghz,die_area_um2,38118
simtile_1ghz,die_aspect,1.10465
simtile_1ghz,excepted_endpoints,4
simtile_1ghz,exceptions,6
simtile_1ghz,hold_slack_ns,0.005087
simtile_1ghz,max_delays_ns,11
simtile_1ghz,period_ns,1
simtile_1ghz,power_mw,106.589
simtile_1ghz,setup_slack_ns,0.030664
simtile_1ghz,slice_cycles_at_four_units,8192
simtile_1ghz,synth_cells,49618
simtile_1ghz,timed_endpoints,37194
simtile_1ghz,wire_length_um,375094
simtile_1ghz_eco1,bench_cycles,51970
simtile_1ghz_eco1,bench_dot_units,2
simtile_1ghz_eco1,bench_slice_cycles,16384
simtile_1ghz_eco1,cell_area_um2,7799.96
simtile_1ghz_eco1,core_area_um2,36447.7
simtile_1ghz_eco1,die_area_um2,38118
simtile_1ghz_eco1,die_aspect,1.10465
simtile_1ghz_eco1,excepted_endpoints,4
simtile_1ghz_eco1,exceptions,6
simtile_1ghz_eco1,hold_slack_ns,0.003558
simtile_1ghz_eco1,max_delays_ns,11
simtile_1ghz_eco1,period_ns,1
simtile_1ghz_eco1,power_mw,61.0871
simtile_1ghz_eco1,setup_slack_ns,0.030318
simtile_1ghz_eco1,slice_cycles_at_four_units,8192
simtile_1ghz_eco1,synth_cells,49770
simtile_1ghz_eco1,timed_endpoints,37234
simtile_1ghz_eco1,wire_length_um,375610
simtile_2x2,bench_cycles,35590
simtile_2x2,bench_dot_units,4
simtile_2x2,bench_slice_cycles,8192
simtile_2x2,cell_area_um2,10108
simtile_2x2,core_area_um2,40786.7
simtile_2x2,die_area_um2,42550.3
simtile_2x2,die_aspect,1.01053
simtile_2x2,dot_units,4
simtile_2x2,excepted_endpoints,4
simtile_2x2,exceptions,6
simtile_2x2,hold_slack_ns,0.006081
simtile_2x2,max_delays_ns,11.176
simtile_2x2,period_ns,1.176
simtile_2x2,power_mw,61.9672
simtile_2x2,setup_slack_ns,0.037993
simtile_2x2,slice_cycles,8192
simtile_2x2,synth_cells,68020
simtile_2x2,timed_endpoints,45806
simtile_2x2,wire_length_um,481083
simtile_eco1,bench_cycles,51970
simtile_eco1,bench_dot_units,2
simtile_eco1,bench_slice_cycles,16384
simtile_eco1,cell_area_um2,7712.76
simtile_eco1,core_area_um2,36447.7
simtile_eco1,die_area_um2,38118
simtile_eco1,die_aspect,1.10465
simtile_eco1,excepted_endpoints,4
simtile_eco1,exceptions,6
simtile_eco1,hold_slack_ns,0.008044
simtile_eco1,max_delays_ns,11.176
simtile_eco1,period_ns,1.176
simtile_eco1,power_mw,52.164
simtile_eco1,setup_slack_ns,0.039197
simtile_eco1,slice_cycles_at_four_units,8192
simtile_eco1,synth_cells,49770
simtile_eco1,timed_endpoints,37234
simtile_eco1,wire_length_um,371405
