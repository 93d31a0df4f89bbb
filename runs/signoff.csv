name,figure,value
manapouri,bench_cycles_per_pixel,2
manapouri,cell_area_um2,745287
manapouri,core_area_um2,4.56903e+06
manapouri,die_area_um2,8.0656e+06
manapouri,excepted_endpoints,16678
manapouri,exceptions,20
manapouri,hold_slack_ns,0.021596
manapouri,max_delays_ns,36.68
manapouri,multicycles,10
manapouri,period_ns,8.68
manapouri,power_mw,35.4188
manapouri,setup_slack_ns,0.499683
manapouri,synth_cells,34976
manapouri,timed_endpoints,39703
manapouri,wire_length_um,2.9287e+06
manapouri_eco,bench_cycles_per_pixel,2
manapouri_eco,cell_area_um2,760885
manapouri_eco,core_area_um2,4.56903e+06
manapouri_eco,die_area_um2,8.0656e+06
manapouri_eco,eco_cells_changed,985
manapouri_eco,excepted_endpoints,16906
manapouri_eco,exceptions,20
manapouri_eco,hold_slack_ns,0.023667
manapouri_eco,max_delays_ns,36.68
manapouri_eco,multicycles,10
manapouri_eco,period_ns,8.68
manapouri_eco,power_mw,34.0299
manapouri_eco,setup_slack_ns,0.243367
manapouri_eco,synth_cells,35486
manapouri_eco,timed_endpoints,40385
manapouri_eco,wire_length_um,3.12117e+06
