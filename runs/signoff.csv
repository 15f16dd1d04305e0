name,figure,value
gemm_engine,bench_mac_utilization_pct,98.31
gemm_engine,cell_area_um2,3835.85
gemm_engine,core_area_um2,95438.6
gemm_engine,die_area_um2,96036.7
gemm_engine,excepted_endpoints,268
gemm_engine,exceptions,7
gemm_engine,hold_slack_ns,0.000245
gemm_engine,max_delays_ns,1.25
gemm_engine,period_ns,1.25
gemm_engine,power_mw,125.196
gemm_engine,setup_slack_ns,0.187381
gemm_engine,synth_cells,16763
gemm_engine,timed_endpoints,31818
gemm_engine,wire_length_um,227882
gemm_engine_900,bench_mac_utilization_pct,98.31
gemm_engine_900,cell_area_um2,3835.85
gemm_engine_900,core_area_um2,95438.6
gemm_engine_900,die_area_um2,96036.7
gemm_engine_900,excepted_endpoints,268
gemm_engine_900,exceptions,7
gemm_engine_900,hold_slack_ns,0.000245
gemm_engine_900,max_delays_ns,1.111
gemm_engine_900,period_ns,1.111
gemm_engine_900,power_mw,140.249
gemm_engine_900,setup_slack_ns,0.048381
gemm_engine_900,synth_cells,16763
gemm_engine_900,timed_endpoints,31818
gemm_engine_900,wire_length_um,227882
gemm_engine_c4,bench_mac_utilization_pct,98.39
gemm_engine_c4,cell_area_um2,3598.17
gemm_engine_c4,core_area_um2,80579.6
gemm_engine_c4,die_area_um2,81129.2
gemm_engine_c4,excepted_endpoints,268
gemm_engine_c4,exceptions,7
gemm_engine_c4,hold_slack_ns,0.002452
gemm_engine_c4,max_delays_ns,1.25
gemm_engine_c4,period_ns,1.25
gemm_engine_c4,power_mw,101.536
gemm_engine_c4,setup_slack_ns,0.168791
gemm_engine_c4,synth_cells,15343
gemm_engine_c4,timed_endpoints,29402
gemm_engine_c4,wire_length_um,201776
gemm_engine_eco,bench_mac_utilization_pct,98.31
gemm_engine_eco,cell_area_um2,3835.85
gemm_engine_eco,core_area_um2,95438.6
gemm_engine_eco,die_area_um2,96036.7
gemm_engine_eco,excepted_endpoints,268
gemm_engine_eco,exceptions,7
gemm_engine_eco,hold_slack_ns,0.000245
gemm_engine_eco,max_delays_ns,1.25
gemm_engine_eco,period_ns,1.25
gemm_engine_eco,power_mw,125.196
gemm_engine_eco,setup_slack_ns,0.187381
gemm_engine_eco,synth_cells,16237
gemm_engine_eco,timed_endpoints,31820
gemm_engine_eco,wire_length_um,227975
gemm_engine_eco_900,bench_mac_utilization_pct,98.31
gemm_engine_eco_900,cell_area_um2,3835.85
gemm_engine_eco_900,core_area_um2,95438.6
gemm_engine_eco_900,die_area_um2,96036.7
gemm_engine_eco_900,excepted_endpoints,268
gemm_engine_eco_900,exceptions,7
gemm_engine_eco_900,hold_slack_ns,0.000245
gemm_engine_eco_900,max_delays_ns,1.111
gemm_engine_eco_900,period_ns,1.111
gemm_engine_eco_900,power_mw,140.249
gemm_engine_eco_900,setup_slack_ns,0.048381
gemm_engine_eco_900,synth_cells,16237
gemm_engine_eco_900,timed_endpoints,31820
gemm_engine_eco_900,wire_length_um,227975
gemm_tile,bench_cycles,5177
gemm_tile,bench_mac_utilization_pct,99.42
gemm_tile,cell_area_um2,2176.08
gemm_tile,core_area_um2,3420.13
gemm_tile,die_area_um2,3547.62
gemm_tile,excepted_endpoints,0
gemm_tile,exceptions,1
gemm_tile,hold_slack_ns,0.003235
gemm_tile,period_ns,1.25
gemm_tile,power_mw,6.57415
gemm_tile,setup_slack_ns,0.17179
gemm_tile,synth_cells,14329
gemm_tile,timed_endpoints,7762
gemm_tile,wire_length_um,53602.7
gemm_tile_900,bench_cycles,5177
gemm_tile_900,bench_mac_utilization_pct,99.42
gemm_tile_900,cell_area_um2,2176.08
gemm_tile_900,core_area_um2,3420.13
gemm_tile_900,die_area_um2,3547.62
gemm_tile_900,excepted_endpoints,0
gemm_tile_900,exceptions,1
gemm_tile_900,hold_slack_ns,0.003235
gemm_tile_900,period_ns,1.111
gemm_tile_900,power_mw,7.38736
gemm_tile_900,setup_slack_ns,0.03279
gemm_tile_900,synth_cells,14329
gemm_tile_900,timed_endpoints,7762
gemm_tile_900,wire_length_um,53602.7
gemm_tile_c4,bench_cycles,5173
gemm_tile_c4,bench_mac_utilization_pct,99.49
gemm_tile_c4,cell_area_um2,1719.68
gemm_tile_c4,core_area_um2,2729.52
gemm_tile_c4,die_area_um2,2843.54
gemm_tile_c4,excepted_endpoints,0
gemm_tile_c4,exceptions,1
gemm_tile_c4,hold_slack_ns,0.003523
gemm_tile_c4,period_ns,1.25
gemm_tile_c4,power_mw,5.15261
gemm_tile_c4,setup_slack_ns,0.032092
gemm_tile_c4,synth_cells,11482
gemm_tile_c4,timed_endpoints,6254
gemm_tile_c4,wire_length_um,41920.4
