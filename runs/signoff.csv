name,figure,value
gemm_engine,bench_mac_utilization_pct,98.31
gemm_engine,cell_area_um2,3734.11
gemm_engine,core_area_um2,95438.6
gemm_engine,die_area_um2,96036.7
gemm_engine,excepted_endpoints,264
gemm_engine,exceptions,7
gemm_engine,hold_slack_ns,0.003139
gemm_engine,max_delays_ns,1.25
gemm_engine,period_ns,1.25
gemm_engine,power_mw,123.061
gemm_engine,setup_slack_ns,0.140797
gemm_engine,synth_cells,16186
gemm_engine,timed_endpoints,31802
gemm_engine,wire_length_um,225194
gemm_engine_eco,bench_mac_utilization_pct,98.31
gemm_engine_eco,cell_area_um2,3738.15
gemm_engine_eco,core_area_um2,95438.6
gemm_engine_eco,die_area_um2,96036.7
gemm_engine_eco,excepted_endpoints,268
gemm_engine_eco,exceptions,7
gemm_engine_eco,hold_slack_ns,0.003139
gemm_engine_eco,max_delays_ns,1.25
gemm_engine_eco,period_ns,1.25
gemm_engine_eco,power_mw,123.068
gemm_engine_eco,setup_slack_ns,0.140608
gemm_engine_eco,synth_cells,16180
gemm_engine_eco,timed_endpoints,31818
gemm_engine_eco,wire_length_um,225744
gemm_tile,bench_cycles,5177
gemm_tile,bench_mac_utilization_pct,99.42
gemm_tile,cell_area_um2,2082.81
gemm_tile,core_area_um2,3420.13
gemm_tile,die_area_um2,3547.62
gemm_tile,excepted_endpoints,0
gemm_tile,exceptions,1
gemm_tile,hold_slack_ns,0.003371
gemm_tile,period_ns,1.25
gemm_tile,power_mw,6.45446
gemm_tile,setup_slack_ns,0.06282
gemm_tile,synth_cells,14453
gemm_tile,timed_endpoints,7762
gemm_tile,wire_length_um,52557.7
