name,figure,value
manapouri,bench_cycles_per_pixel,2
manapouri,cell_area_um2,729062
manapouri,core_area_um2,4.56903e+06
manapouri,die_area_um2,8.0656e+06
manapouri,excepted_endpoints,16614
manapouri,exceptions,20
manapouri,hold_slack_ns,0.021651
manapouri,max_delays_ns,36.68
manapouri,multicycles,10
manapouri,period_ns,8.68
manapouri,power_mw,35.6242
manapouri,setup_slack_ns,0.971489
manapouri,synth_cells,34891
manapouri,timed_endpoints,39565
manapouri,wire_length_um,2.82738e+06
manapouri_eco,bench_cycles_per_pixel,2
manapouri_eco,cell_area_um2,744271
manapouri_eco,core_area_um2,4.56903e+06
manapouri_eco,die_area_um2,8.0656e+06
manapouri_eco,eco_cells_changed,964
manapouri_eco,excepted_endpoints,16842
manapouri_eco,exceptions,20
manapouri_eco,hold_slack_ns,0.021985
manapouri_eco,max_delays_ns,36.68
manapouri_eco,multicycles,10
manapouri_eco,period_ns,8.68
manapouri_eco,power_mw,34.261
manapouri_eco,setup_slack_ns,0.050123
manapouri_eco,synth_cells,35577
manapouri_eco,timed_endpoints,40247
manapouri_eco,wire_length_um,3.01877e+06
