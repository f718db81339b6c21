name,figure,value
rast_core,bench_cycles,4497
rast_core,bench_pixels_per_cycle,64
rast_core,cell_area_um2,4149.7
rast_core,core_area_um2,118886
rast_core,die_area_um2,124217
rast_core,excepted_endpoints,592
rast_core,exceptions,14
rast_core,hold_slack_ns,0.011428
rast_core,max_delays_ns,1
rast_core,period_ns,1
rast_core,power_mw,340.066
rast_core,setup_slack_ns,0.024145
rast_core,synth_cells,15723
rast_core,timed_endpoints,49477
rast_core,wire_length_um,356634
rast_core-2x4,bench_cycles,4497
rast_core-2x4,bench_pixels_per_cycle,64
rast_core-2x4,cell_area_um2,4280.75
rast_core-2x4,core_area_um2,129697
rast_core-2x4,die_area_um2,133188
rast_core-2x4,excepted_endpoints,592
rast_core-2x4,exceptions,14
rast_core-2x4,hold_slack_ns,0.011759
rast_core-2x4,max_delays_ns,1
rast_core-2x4,period_ns,1
rast_core-2x4,power_mw,339.801
rast_core-2x4,setup_slack_ns,0.021967
rast_core-2x4,synth_cells,15723
rast_core-2x4,timed_endpoints,49477
rast_core-2x4,wire_length_um,383507
rast_tile,bench_cycles,4497
rast_tile,bench_pixels_per_cycle,64
rast_tile,cell_area_um2,4524.31
rast_tile,core_area_um2,6992.13
rast_tile,die_area_um2,7381.12
rast_tile,excepted_endpoints,0
rast_tile,exceptions,1
rast_tile,hold_slack_ns,0.012085
rast_tile,period_ns,1
rast_tile,power_mw,12.2179
rast_tile,setup_slack_ns,0.027444
rast_tile,synth_cells,25331
rast_tile,timed_endpoints,28561
rast_tile,wire_length_um,161977
