name,figure,value
manapouri,bench_cycles_per_pixel,2
manapouri,cell_area_um2,729908
manapouri,core_area_um2,4.56903e+06
manapouri,die_area_um2,8.0656e+06
manapouri,excepted_endpoints,16690
manapouri,exceptions,20
manapouri,hold_slack_ns,0.021351
manapouri,max_delays_ns,36.68
manapouri,multicycles,10
manapouri,period_ns,8.68
manapouri,power_mw,35.1857
manapouri,setup_slack_ns,1.11898
manapouri,synth_cells,35112
manapouri,timed_endpoints,39733
manapouri,wire_length_um,2.84975e+06
manapouri_eco,bench_cycles_per_pixel,2
manapouri_eco,cell_area_um2,746047
manapouri_eco,core_area_um2,4.56903e+06
manapouri_eco,die_area_um2,8.0656e+06
manapouri_eco,eco_cells_changed,972
manapouri_eco,excepted_endpoints,16918
manapouri_eco,exceptions,20
manapouri_eco,hold_slack_ns,0.020098
manapouri_eco,max_delays_ns,36.68
manapouri_eco,multicycles,10
manapouri_eco,period_ns,8.68
manapouri_eco,power_mw,34.0468
manapouri_eco,setup_slack_ns,0.437349
manapouri_eco,synth_cells,35772
manapouri_eco,timed_endpoints,40415
manapouri_eco,wire_length_um,3.0397e+06
