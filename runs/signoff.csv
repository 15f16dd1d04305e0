name,figure,value
gemm_tile,bench_mac_utilization_pct,98.31
gemm_tile,cell_area_um2,2167.91
gemm_tile,core_area_um2,3420.13
gemm_tile,die_area_um2,3547.62
gemm_tile,excepted_endpoints,0
gemm_tile,exceptions,1
gemm_tile,hold_slack_ns,0.009622
gemm_tile,period_ns,1.25
gemm_tile,power_mw,5.27242
gemm_tile,setup_slack_ns,0.06496
gemm_tile,synth_cells,14453
gemm_tile,timed_endpoints,7762
gemm_tile,wire_length_um,54043.4
