name,figure,value
manapouri,bench_cycles_per_pixel,2
manapouri,cell_area_um2,623564
manapouri,core_area_um2,4.74473e+06
manapouri,die_area_um2,8.2944e+06
manapouri,excepted_endpoints,12460
manapouri,exceptions,20
manapouri,hold_slack_ns,0.023569
manapouri,max_delays_ns,36.68
manapouri,multicycles,10
manapouri,period_ns,8.68
manapouri,power_mw,38.3787
manapouri,setup_slack_ns,0.656069
manapouri,synth_cells,29646
manapouri,timed_endpoints,32999
manapouri,wire_length_um,2.49021e+06
