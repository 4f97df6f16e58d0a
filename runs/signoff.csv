name,figure,value
ofi_slice,bench_tile_cycles,14813
ofi_slice,cell_area_um2,4895.89
ofi_slice,core_area_um2,21269.5
ofi_slice,die_area_um2,21905.9
ofi_slice,excepted_endpoints,0
ofi_slice,exceptions,1
ofi_slice,hold_slack_ns,0.009961
ofi_slice,period_ns,1.122
ofi_slice,power_mw,21.7152
ofi_slice,setup_slack_ns,0.025622
ofi_slice,synth_cells,27450
ofi_slice,timed_endpoints,25011
ofi_slice,wire_length_um,275468
ofi_slice_eco,bench_tile_cycles,14813
ofi_slice_eco,cell_area_um2,4895.89
ofi_slice_eco,core_area_um2,21269.5
ofi_slice_eco,die_area_um2,21905.9
ofi_slice_eco,excepted_endpoints,0
ofi_slice_eco,exceptions,1
ofi_slice_eco,hold_slack_ns,0.010925
ofi_slice_eco,period_ns,1.122
ofi_slice_eco,power_mw,21.6333
ofi_slice_eco,setup_slack_ns,0.025621
ofi_slice_eco,synth_cells,27342
ofi_slice_eco,timed_endpoints,25011
ofi_slice_eco,wire_length_um,275650
ofi_stitch,bench_tile_cycles,14813
ofi_stitch,cell_area_um2,2356.32
ofi_stitch,core_area_um2,16036.4
ofi_stitch,die_area_um2,16748
ofi_stitch,excepted_endpoints,0
ofi_stitch,exceptions,1
ofi_stitch,hold_slack_ns,0.010421
ofi_stitch,period_ns,1.122
ofi_stitch,power_mw,13.158
ofi_stitch,setup_slack_ns,0.034088
ofi_stitch,synth_cells,10563
ofi_stitch,timed_endpoints,19756
ofi_stitch,wire_length_um,119930
ofi_top,bench_tile_cycles,14813
ofi_top,cell_area_um2,1399.42
ofi_top,core_area_um2,124350
ofi_top,die_area_um2,125893
ofi_top,excepted_endpoints,536
ofi_top,exceptions,25
ofi_top,hold_slack_ns,0.015113
ofi_top,max_delays_ns,1.122
ofi_top,period_ns,1.122
ofi_top,power_mw,102.272
ofi_top,setup_slack_ns,0.020577
ofi_top,synth_cells,5755
ofi_top,timed_endpoints,10326
ofi_top,wire_length_um,186262
ofi_top_eco,bench_tile_cycles,14813
ofi_top_eco,cell_area_um2,1399.42
ofi_top_eco,core_area_um2,124350
ofi_top_eco,die_area_um2,125893
ofi_top_eco,excepted_endpoints,536
ofi_top_eco,exceptions,25
ofi_top_eco,hold_slack_ns,0.015062
ofi_top_eco,max_delays_ns,1.122
ofi_top_eco,period_ns,1.122
ofi_top_eco,power_mw,101.941
ofi_top_eco,setup_slack_ns,0.020577
ofi_top_eco,synth_cells,5749
ofi_top_eco,timed_endpoints,10326
ofi_top_eco,wire_length_um,186317
