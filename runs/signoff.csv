name,figure,value
manapouri,bench_cycles_per_pixel,2
manapouri,cell_area_um2,733308
manapouri,core_area_um2,4.56903e+06
manapouri,die_area_um2,8.0656e+06
manapouri,excepted_endpoints,16686
manapouri,exceptions,20
manapouri,hold_slack_ns,0.021053
manapouri,max_delays_ns,36.68
manapouri,multicycles,10
manapouri,period_ns,8.68
manapouri,power_mw,35.537
manapouri,setup_slack_ns,0.922741
manapouri,synth_cells,34909
manapouri,timed_endpoints,39721
manapouri,wire_length_um,2.85584e+06
manapouri_eco,bench_cycles_per_pixel,2
manapouri_eco,cell_area_um2,748770
manapouri_eco,core_area_um2,4.56903e+06
manapouri_eco,die_area_um2,8.0656e+06
manapouri_eco,eco_cells_changed,987
manapouri_eco,excepted_endpoints,16914
manapouri_eco,exceptions,20
manapouri_eco,hold_slack_ns,0.022463
manapouri_eco,max_delays_ns,36.68
manapouri_eco,multicycles,10
manapouri_eco,period_ns,8.68
manapouri_eco,power_mw,34.1702
manapouri_eco,setup_slack_ns,0.059113
manapouri_eco,synth_cells,35621
manapouri_eco,timed_endpoints,40403
manapouri_eco,wire_length_um,3.04694e+06
