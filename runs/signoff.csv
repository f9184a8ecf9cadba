name,figure,value
rxe_engine,bench_cycles,1808
rxe_engine,cell_area_um2,5109.49
rxe_engine,core_area_um2,20391.6
rxe_engine,die_area_um2,21022.6
rxe_engine,excepted_endpoints,0
rxe_engine,exceptions,2
rxe_engine,hold_slack_ns,0.00531
rxe_engine,period_ns,1.111
rxe_engine,power_mw,40.4148
rxe_engine,setup_slack_ns,0.103259
rxe_engine,synth_cells,34177
rxe_engine,timed_endpoints,24628
rxe_engine,wire_length_um,224817
rxe_engine_eco,bench_cycles,1808
rxe_engine_eco,cell_area_um2,5114.08
rxe_engine_eco,core_area_um2,20391.6
rxe_engine_eco,die_area_um2,21022.6
rxe_engine_eco,excepted_endpoints,0
rxe_engine_eco,exceptions,2
rxe_engine_eco,hold_slack_ns,0.00855
rxe_engine_eco,period_ns,1.111
rxe_engine_eco,power_mw,40.4756
rxe_engine_eco,setup_slack_ns,0.089695
rxe_engine_eco,synth_cells,34177
rxe_engine_eco,timed_endpoints,24628
rxe_engine_eco,wire_length_um,224804
rxe_top,bench_cycles,25390
rxe_top,bench_random_order_mbytes_per_s,3053
rxe_top,bench_scan_mbytes_per_s,3600
rxe_top,bench_short_packet_mbytes_per_s,3600
rxe_top,bench_unbalanced_mbytes_per_s,1315
rxe_top,cell_area_um2,6241.93
rxe_top,core_area_um2,201829
rxe_top,die_area_um2,203793
rxe_top,excepted_endpoints,555
rxe_top,exceptions,15
rxe_top,hold_slack_ns,0.006667
rxe_top,max_delays_ns,5.611
rxe_top,period_ns,1.111
rxe_top,power_mw,197.871
rxe_top,setup_slack_ns,0.007742
rxe_top,synth_cells,38421
rxe_top,timed_endpoints,29220
rxe_top,wire_length_um,455692
rxe_top_eco,bench_cycles,25390
rxe_top_eco,bench_random_order_mbytes_per_s,3053
rxe_top_eco,bench_scan_mbytes_per_s,3600
rxe_top_eco,bench_short_packet_mbytes_per_s,3600
rxe_top_eco,bench_unbalanced_mbytes_per_s,1315
rxe_top_eco,cell_area_um2,6245.14
rxe_top_eco,core_area_um2,201829
rxe_top_eco,die_area_um2,203793
rxe_top_eco,excepted_endpoints,555
rxe_top_eco,exceptions,15
rxe_top_eco,hold_slack_ns,0.007967
rxe_top_eco,max_delays_ns,5.611
rxe_top_eco,period_ns,1.111
rxe_top_eco,power_mw,198.242
rxe_top_eco,setup_slack_ns,0.003547
rxe_top_eco,synth_cells,38421
rxe_top_eco,timed_endpoints,29220
rxe_top_eco,wire_length_um,455764
