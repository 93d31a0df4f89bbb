name,figure,value
manapouri,bench_cycles_per_pixel,2
manapouri,cell_area_um2,619832
manapouri,core_area_um2,4.56903e+06
manapouri,die_area_um2,8.0656e+06
manapouri,excepted_endpoints,12460
manapouri,exceptions,20
manapouri,hold_slack_ns,0.028302
manapouri,max_delays_ns,36.68
manapouri,multicycles,10
manapouri,period_ns,8.68
manapouri,power_mw,37.9166
manapouri,setup_slack_ns,0.880534
manapouri,synth_cells,29646
manapouri,timed_endpoints,32999
manapouri,wire_length_um,2.43214e+06
