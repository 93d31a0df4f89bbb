run,netlist,stage,setup_wns_ns,setup_tns_ns,internal_wns_ns,display_wns_ns,hold_wns_ns,gpl_overflow,drc,cell_area_um2,utilization_pct,window_read_ns,vbuf_read_ns,sbuf_read_ns,window_capture_max_um,sbuf_capture_max_um,record,change
r1,first full netlist,detailed placement,-5.344,-10.918,,,,0.0985,not routed,589335,50.4,0.919,1.139,0.968,,230.3,r1_first_layout.rst,first layout on the derived floorplan
r2,first full netlist,detailed placement,-5.346,-11.214,1.944,,,0.0989,not routed,586185,50.4,0.428,1.120,0.567,602.5,693.0,r2_scan_order.rst,chains grouped by clock root with the falling-edge flop leading
r3a,first full netlist,detailed placement,-8.518,-343.670,0.081,,,0.0933,not routed,590331,50.5,-0.851,0.625,0.492,1112.2,758.8,r3_capture_regions.rst,capture cells in channel-wide regions (flops lost their region in the scan swap)
r3b,first full netlist,detailed placement,-5.447,-62.679,-0.218,,,,not routed,589121,50.4,-0.843,1.120,0.606,789.4,457.3,r3_capture_regions.rst,capture regions kept through the scan swap
r4,first full netlist,detailed placement,-5.344,-11.205,0.591,,,0.0990,not routed,590634,50.5,0.977,1.178,1.178,31.3,25.1,r4_pin_side_capture.rst,capture cells fixed at their pins
r5,first full netlist,detailed placement,-5.344,-9.419,1.172,,,0.0986,not routed,589188,50.4,1.005,1.178,1.178,31.3,25.1,r5_chain_ends.rst,chains end on core_clk flops near the scan outputs
r6,current netlist,detailed placement,-5.344,-9.548,1.480,,-0.594,0.0985,not routed,588332,50.4,1.007,1.178,1.178,31.4,25.1,r8_coordinate_fence.rst,same flow on the current netlist
r7,current netlist,detailed placement,-5.451,-137.323,-0.009,,-0.239,0.0970,not routed,595036,50.5,0.984,1.178,1.178,31.4,25.1,r8_coordinate_fence.rst,coordinate engine fenced above the whole window
r8,current netlist,detailed placement,-5.344,-9.362,1.161,-0.273,-0.444,0.0986,not routed,589424,50.4,1.001,1.178,1.178,31.4,25.1,r8_coordinate_fence.rst,fence sized to the engine at the spine's north end
r9a,current netlist,clock tree (estimate),0.256,0.000,,,0.101,,not routed,,,,,,,,r9_clock_root.rst,first clock tree with the root gates where placement left them
r9b,current netlist,clock tree (estimate),0.290,0.000,,,0.100,,not routed,,,,,,,,r9_clock_root.rst,root gates fixed beside the core_clk pad and trunk buffers up to 600 um apart
r10,current netlist,detailed route (sign-off),-0.032,-0.121,,,-0.793,,0 router markers,,,,,,,,r10_routed_timing.rst,first routed layout
r11,current netlist,whole sign-off,0.270,0.000,,,0.041,,12 density markers (0 router markers),624482,51.2,,,,,,r11_first_signoff.rst,shift mode repaired for hold and 0.3 ns of setup margin kept
r12,current netlist,fill and GDS (sign-off),0.270,0.000,,,0.041,,0 router markers,624482,51.2,,,,,,r12_ports_and_fill.rst,signal ports moved to Metal5 and Metal1 and Metal2 fill fitted between the rails
r13,current netlist,detailed route (stage report),0.412,0.000,,,0.046,,0 density markers (0 router markers),,,,,,,,r13_device_fill.rst,decap cells closing the rows before detailed routing and Activ and GatPoly tiles where no cell stands
p1,current netlist,detailed placement,-0.279,-3.407,1.049,-0.279,-0.454,,not routed,,50.3,0.987,1.178,1.178,30.6,25.1,p1_scan_in_budget.rst,scan_in given a functional budget in place of a setup false path
p2,current netlist,detailed placement,,,,,,,not routed,,,,,,,,p2_lockup_placement.rst,no synchronizer first stage in front of a lockup latch
r14,frozen netlist,whole sign-off,0.656,0.000,,3.757,0.024,,0 markers (0 router markers),623564,51.2,0.947,1.315,1.150,,,r14_final_signoff.rst,same layout as r13 rebuilt from a clean build folder; whole sign-off run with SIGNOFF PASS and the flat timing report
w1,frozen netlist,routed netlist power (typical),,,,,,,,,,,,,,,w1_power_definitions.rst,full load and idle defined in the plan; idle after video 6.723 mW against full load 23.537 mW (28.6%)
g1,gated netlist,detailed route (project checks),0.841,0.000,,3.909,0.037,,0 router markers,,50.4,0.841,1.274,0.999,,,g1_clock_gating.rst,link frame gates and core clock branches with root gates at the pad; idle 3.387 mW against 19.876 mW (17.0%)
r15,frozen netlist,partial sign-off,0.881,0.000,,3.520,0.028,,0 markers (0 router markers),619832,53.0,0.990,1.210,1.237,30.6,25.1,r15_outline.rst,2840 um die with one I/O supply pad each moved from the west and north edges to the east; 124 spare gates beside the fetch unit; routing stages at four threads
g2,merged netlist,detailed route (project checks),0.496,0.000,,3.951,0.071,,0 router markers,,52.5,0.897,1.220,1.131,,,g2_idle_power.rst,divider in the always-on region; register file gates at the root; smaller buffers on the clock branches that run in idle; idle 3.168 mW against 21.291 mW (14.9%)
r16,closure netlist,sign-off (recorded checks) and project checks,0.606,0.000,,3.927,0.036,,0 markers on 4015928,630058,52.5,,,,,,r16_closure.rst,layout of g2 with the divider clocked one tree level up (commit e96b54b); every project check passes; idle 14.9%; port skew 0.455 ns
e1,ECO netlist (border level),partial sign-off,-0.331,-0.651,,3.285,0.032,,not run,645854,,1.015,1.212,1.096,,,e1_border_eco.rst,border-level ECO on the routed layout of main: 946 of 39360 instances changed (2.40%); sign-off setup misses on the outside test; project flat timing setup +0.070 ns
e2,ECO netlist (border level),ECO stage report and eco-check-scan,-0.038,-0.115,,,0.054,,0 router markers,,,,,,,,e2_eco_scan.rst,the 53 new registers as scan flops in one piece a chain (2578 and 2579 flops); 986 of 38953 instances changed (2.53%); shift passes on the routed netlist
e3,ECO netlist (border level),sign-off slack and clocks,-0.452,-0.864,,,0.032,,0 router markers,,,,,,,,e3_eco_clock_tree.rst,new clock buffers beside their taps chosen by the start's clock arrivals and one blocked track beside frozen clock wires; clock tree check passes (skew 0.464 ns); 1164 of 38953 instances changed (2.99%); sign-off setup misses on the outside test
e4,ECO netlist (border level),whole sign-off and project checks,0.009,0.000,,3.932,0.032,,0 markers,647438,,0.875,1.234,1.135,,,e4_eco_closure.rst,outside test on registered bounds split over cycles 0 and 1; reset buffers of its own; new cells sized after routing on the slow corner's wires; 1164 of 38953 instances changed (2.99%); SIGNOFF OPEN with the mutant row pending; every project check passes; idle 14.5%
r17,frozen and ECO (border level),release runs of both designs from one clean clone,,,,,,,,,,,,,,,r17_release.rst,commit 203ceb5; SIGNOFF OPEN (frozen 29 passed; ECO 31 passed) with the mutant rows pending; both --release runs SIGNOFF FAIL on mutants alone (80% and 83.3% against 85%); every project check passes on both; hand-off views read back; frozen final.def md5 1dae65e0
r18,frozen and ECO (border level),release steps repeated with sign-off command 1.6d from one clean clone,,,,,,,,,,,,,,,r18_release_rerun.rst,commit fbd2ed5; same verdicts as r17 (SIGNOFF OPEN in both whole runs; both --release runs SIGNOFF FAIL on mutants alone); same mutant survivors and figures (80% and 83.3% against 85%); every project check passes on both; hand-off views read back; final.def md5s equal to r17
t2,frozen (layout of r16) and ECO (border level),flat timing and project checks on one extraction a corner; sign-off slack and clocks,0.604,0.000,,3.863,0.036,,,,,0.871,,,,,t2_corner_extraction.rst,per-corner extraction equal to sign-off's SPEF on both layouts; report within 2.3 ps of sign-off but 20 to 59 ps on opposite-edge paths (clock reconvergence credit); ECO setup 0.009 and hold 0.031 ns; clock branch windows missed on both layouts (listed); idle 14.9% and 14.5%; both final.def md5s unchanged
r19,frozen and ECO (border level),release 1.1 runs of both designs from one clean clone,,,,,,,,,,,,,,,r19_release.rst,commit e49d11c; SIGNOFF OPEN (frozen 30 passed; ECO 31 passed) with the mutant rows pending; both --release runs SIGNOFF FAIL on mutants alone (80% and 83.3% against 85%); every project check passes on both but the clock tree checks (listed misses); correlation check passes on both; hand-off views with one SPEF a corner read back; final.def md5s equal to r17
t3,frozen (fitted-wire flow) and ECO (border level),new layouts of both designs; sign-off slack and clocks; project checks; --record runs,0.883,0.000,,4.357,0.020,,,628481,52.5,0.883,1.052,1.088,,,t3_fitted_wires.rst,stage wires fitted to the sign-off extraction; shallower clock tree with trunk branch and status-register buffers; clock tree check passes on both layouts; port skew 0.478 and 0.479 ns; hold repaired on routed wires (171 delay cells and 92 hold buffers against 322 and 277); ECO setup 0.277 ns with 1053 of 38608 instances changed (2.73%) after the fanout fix of dee66c2; idle 14.6% (frozen) and 14.2% (ECO before the fix); frozen final.def md5 a16ddae0
r20,frozen and ECO (border level),release runs from one clean clone (not completed),0.883,0.000,,,0.020,,0 markers,628481,52.5,,,,,,r20_release.rst,commit 45003d8; layouts equal to T3 (md5 a16ddae0 and bb741c81); make signoff SIGNOFF OPEN (30 passed) with every project check passed; frozen --release SIGNOFF FAIL on mutants alone; ECO --release SIGNOFF FAIL on mutants and electrical (fanout 9 on u_coord.count[4]; fixed in dee66c2); eco-signoff and handoff not run; release 1.2 not made
r21,frozen with the RTL repairs and ECO (border level),new layouts of both designs; make signoff and make eco-signoff from clean clones of 814cbea,0.971,0.000,,4.540,0.022,,1 marker (M3Fil.h),729062,54.7,0.970,1.003,1.110,,,r21_rtl_repairs.rst,RTL repairs F8 to F11 (two pending lists; replay through a symbology restart; pairing of every held line; pixels in flight at video loss); clock tree set again (skew bound 0.22 ns; branch strings; divider from two levels above its leaf through sg13g2_inv_1; gate drivers kept at size); ECO hold repaired on routed wires; frozen SIGNOFF FAIL on one Metal3 fill window; ECO SIGNOFF OPEN (30 passed); port skew 0.363 and 0.374 ns; idle 14.8%; ECO 1060 of 43490 instances (2.44%); frozen final.def md5 0b4ee89e
r22,frozen with the RTL repairs and ECO (border level),Metal3 fill set again; make signoff from a clean clone of dc31d1c and make layout and make eco-signoff from a clean clone of 46ae71e,0.971,0.000,,,0.022,,0 markers,729062,54.7,,,,,,r22_fill_density.rst,Metal3 fill shapes of 1 to 5 um at 0.5 um spacing (lowest Metal3 window 36.6% and 36.0%; Metal4 26.3%); new run list_bad_frame_in_lock catches mutant 3; frozen and ECO SIGNOFF OPEN (29 and 30 passed) on mutants alone at 83.3% (25 of 30); every other figure equal to R21; ECO setup 0.050 ns; frozen final.def md5 beda23d4 and ECO 819a44f1
r23,frozen with the RTL repairs F8 to F12 and ECO (border level),new layouts of both designs; make signoff and make layout then make eco-signoff from clean clones of 12ac019,0.500,0.000,,4.556,0.022,,0 markers,745287,54.7,1.096,1.304,1.270,,,r23_symbology_containers.rst,symbology containers counted at each SOFi3 with age and expiry flags and a sweep between lines (F12); divider clocked from its leaf through sg13g2_inv_1 (1.957 ns); frozen SIGNOFF OPEN (29 passed) on mutants at 83.3%; ECO SIGNOFF OPEN (30 passed) on mutants at 80.0% (survivor 15 new); port skew 0.435 and 0.452 ns; idle 14.7% and 14.4%; frozen final.def md5 fe45229c and ECO 2366e7db
r24,frozen with the RTL repairs F8 to F13 and ECO (border level),new layouts of both designs; make signoff and make layout then make eco-signoff from clean clones of bbffa69,0.923,0.000,,4.656,0.021,,0 markers,733308,54.7,0.922,1.085,1.066,,,r24_sweep_wake.rst,sweep of held symbology lines on compositor edges opened while video is absent (F13); vlink_restart with short lines catches ECO mutant 15; divider from the net above its leaf through sg13g2_inv_4 (2.008 ns); repair at global route with 10% slew and load margins and the scan enable constant lifted; frozen and ECO SIGNOFF OPEN (29 and 30 passed) on mutants at 83.3%; port skew 0.405 and 0.410 ns; idle 14.9% and 14.5%; ECO setup 0.059 ns; frozen final.def md5 72a76a20 and ECO be52c0ec
r25,frozen with the RTL repairs F8 to F13 and ECO (border level),new layouts of both designs; make signoff from a clean clone of 30832bc and make layout then make eco-signoff from a clean clone of d04ba28,0.873,0.000,,4.675,0.022,,0 markers,728549,54.7,0.873,1.062,1.141,,,r25_sweep_edges.rst,sweep edges that hold the compositor's work so that the sweep also acts with a line cut by a video link reset in hand (F13); divider inverter sg13g2_inv_1 (2.037 ns); second routed hold repair pass; ECO clock taps with two leaf buffers a sg13g2_buf_16 branch buffer and taps up to two levels higher; frozen and ECO SIGNOFF OPEN (29 and 30 passed) on mutants at 83.3%; port skew 0.461 and 0.442 ns; idle 14.5% and 13.9%; ECO setup 0.165 ns; frozen final.def md5 3b3784bf and ECO f7fc8cec
r26,frozen with the RTL repairs F8 to F13 and ECO (border level),new layouts of both designs; make signoff and make layout then make eco-signoff from clean clones of 127f3dc,0.873,0.000,,4.675,0.022,,0 markers (kit deck); TM2.bR 0 (was 2),728549,54.7,0.873,1.062,1.141,,,r26_ring_spacing.rst,core supply ring rails 5 um apart for the kit's TM2.bR (were 3 um; 2 places on the layouts of R25); check-top-metal-spacing reads TM2.bR without shielding; placement and routes unchanged but one Metal3 wire; frozen and ECO SIGNOFF OPEN (29 and 30 passed) on mutants at 83.3%; figures as R25; frozen final.def md5 7eb7fcf7 and ECO 16ec1b3f
r27,frozen with the RTL repairs F8 to F13 and ECO (border level),new layouts of both designs; make signoff from a clean clone of 28148ac and make layout then make eco-signoff from a clean clone of 5290c99,1.119,0.000,,4.684,0.021,,0 markers (kit deck); TM2.bR 0,729908,54.7,1.119,1.260,1.245,,,r27_fill_cut.rst,"judgement keeps a line taken since the last container start without pairing it until the count is taken again, for a line whose blank fills were cut (F13); runs pairing_gap_fill_cut and pairing_gap_fill_wrap; branch buffers at the replay and read gates; divider sg13g2_buf_1 and sg13g2_inv_4 (1.999 ns); ECO taps on higher nets for want of room; frozen SIGNOFF OPEN (29 passed) on mutants at 83.3% with check-power failing at 15.2% idle; ECO SIGNOFF OPEN (30 passed) on mutants at 80.0%, idle 14.7%; port skew 0.455 and 0.438 ns; ECO setup 0.437 ns; frozen final.def md5 30f87abb and ECO 08a77722"
