name,figure,value
ofi_slice,bench_tile_cycles,14813
ofi_slice,cell_area_um2,4639.95
ofi_slice,core_area_um2,21558.6
ofi_slice,die_area_um2,22199
ofi_slice,excepted_endpoints,0
ofi_slice,exceptions,2
ofi_slice,hold_slack_ns,0.008947
ofi_slice,period_ns,1.122
ofi_slice,power_mw,34.7557
ofi_slice,setup_slack_ns,0.021342
ofi_slice,synth_cells,27490
ofi_slice,timed_endpoints,20160
ofi_slice,wire_length_um,258229
ofi_stitch,bench_tile_cycles,14813
ofi_stitch,cell_area_um2,2615.89
ofi_stitch,core_area_um2,16198.4
ofi_stitch,die_area_um2,16915.8
ofi_stitch,excepted_endpoints,0
ofi_stitch,exceptions,2
ofi_stitch,hold_slack_ns,0.009692
ofi_stitch,period_ns,1.122
ofi_stitch,power_mw,28.1918
ofi_stitch,setup_slack_ns,0.07287
ofi_stitch,synth_cells,14795
ofi_stitch,timed_endpoints,15972
ofi_stitch,wire_length_um,134651
ofi_top,bench_tile_cycles,14813
ofi_top,cell_area_um2,1393.92
ofi_top,core_area_um2,125845
ofi_top,die_area_um2,127395
ofi_top,excepted_endpoints,532
ofi_top,exceptions,26
ofi_top,hold_slack_ns,0.006312
ofi_top,max_delays_ns,1.122
ofi_top,period_ns,1.122
ofi_top,power_mw,169.393
ofi_top,setup_slack_ns,0.1092
ofi_top,synth_cells,5741
ofi_top,timed_endpoints,8629
ofi_top,wire_length_um,188221
