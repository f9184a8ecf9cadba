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
