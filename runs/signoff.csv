name,figure,value
rast_tile,bench_cycles,4517
rast_tile,bench_pixels_per_cycle,63.67
rast_tile,cell_area_um2,4530.12
rast_tile,core_area_um2,6992.13
rast_tile,die_area_um2,7381.12
rast_tile,excepted_endpoints,0
rast_tile,exceptions,2
rast_tile,hold_slack_ns,0.008848
rast_tile,period_ns,1
rast_tile,power_mw,12.8717
rast_tile,setup_slack_ns,0.043052
rast_tile,synth_cells,24996
rast_tile,timed_endpoints,22984
rast_tile,wire_length_um,156045
