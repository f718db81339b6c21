name,figure,value
rast_core,bench_cycles,4517
rast_core,bench_pixels_per_cycle,63.67
rast_core,cell_area_um2,4721.49
rast_core,core_area_um2,118886
rast_core,die_area_um2,124217
rast_core,excepted_endpoints,592
rast_core,exceptions,14
rast_core,hold_slack_ns,0.011608
rast_core,max_delays_ns,1
rast_core,period_ns,1
rast_core,power_mw,346.405
rast_core,setup_slack_ns,0.119082
rast_core,synth_cells,15604
rast_core,timed_endpoints,43762
rast_core,wire_length_um,373241
rast_core-tone,bench_cycles,4527
rast_core-tone,bench_pixels_per_cycle,63.67
rast_core-tone,cell_area_um2,4746.39
rast_core-tone,cells_net_added,146
rast_core-tone,core_area_um2,118886
rast_core-tone,die_area_um2,124217
rast_core-tone,excepted_endpoints,592
rast_core-tone,exceptions,14
rast_core-tone,hold_slack_ns,0.010567
rast_core-tone,max_delays_ns,1
rast_core-tone,period_ns,1
rast_core-tone,power_mw,346.511
rast_core-tone,setup_slack_ns,0.085283
rast_core-tone,synth_cells,15707
rast_core-tone,timed_endpoints,43894
rast_core-tone,wire_length_um,375416
rast_tile,bench_cycles,4517
rast_tile,bench_pixels_per_cycle,63.67
rast_tile,cell_area_um2,4573.61
rast_tile,core_area_um2,6992.13
rast_tile,die_area_um2,7381.12
rast_tile,excepted_endpoints,0
rast_tile,exceptions,2
rast_tile,hold_slack_ns,0.01136
rast_tile,period_ns,1
rast_tile,power_mw,12.9035
rast_tile,setup_slack_ns,0.0429
rast_tile,synth_cells,24996
rast_tile,timed_endpoints,22984
rast_tile,wire_length_um,156646
rast_tile-tone,bench_cycles,4527
rast_tile-tone,bench_pixels_per_cycle,63.67
rast_tile-tone,cell_area_um2,4613.1
rast_tile-tone,cells_net_added,283
rast_tile-tone,core_area_um2,6992.13
rast_tile-tone,die_area_um2,7381.12
rast_tile-tone,excepted_endpoints,0
rast_tile-tone,exceptions,2
rast_tile-tone,hold_slack_ns,0.011359
rast_tile-tone,period_ns,1
rast_tile-tone,power_mw,12.9139
rast_tile-tone,setup_slack_ns,0.029846
rast_tile-tone,synth_cells,24906
rast_tile-tone,timed_endpoints,23000
rast_tile-tone,wire_length_um,158193
