name,figure,value
manapouri,bench_cycles_per_pixel,2
manapouri,cell_area_um2,628481
manapouri,core_area_um2,4.56903e+06
manapouri,die_area_um2,8.0656e+06
manapouri,excepted_endpoints,12574
manapouri,exceptions,20
manapouri,hold_slack_ns,0.020115
manapouri,max_delays_ns,36.68
manapouri,multicycles,10
manapouri,period_ns,8.68
manapouri,power_mw,35.1052
manapouri,setup_slack_ns,0.883326
manapouri,synth_cells,30164
manapouri,timed_endpoints,33341
manapouri,wire_length_um,2.56424e+06
manapouri_eco,bench_cycles_per_pixel,2
manapouri_eco,cell_area_um2,644406
manapouri_eco,core_area_um2,4.56903e+06
manapouri_eco,die_area_um2,8.0656e+06
manapouri_eco,eco_cells_changed,1008
manapouri_eco,excepted_endpoints,12804
manapouri_eco,exceptions,20
manapouri_eco,hold_slack_ns,0.022636
manapouri_eco,max_delays_ns,36.68
manapouri_eco,multicycles,10
manapouri_eco,period_ns,8.68
manapouri_eco,power_mw,34.6081
manapouri_eco,setup_slack_ns,0.425891
manapouri_eco,synth_cells,30871
manapouri_eco,timed_endpoints,34023
manapouri_eco,wire_length_um,2.78394e+06
