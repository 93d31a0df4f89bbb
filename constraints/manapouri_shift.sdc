# SCAN CLOCKS
# The tester drives all three clock pads in phase at 25 MHz, so shift paths between the domains are timed as
# synchronous.
create_clock -name core_clk -period 40.0 -waveform {0 20} [get_ports core_clk]
create_clock -name vlink_clk -period 40.0 -waveform {0 20} [get_ports vlink_clk]
create_clock -name slink_clk -period 40.0 -waveform {0 20} [get_ports slink_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk vlink_clk slink_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk vlink_clk slink_clk}]

# DISPLAY CLOCK
# The divider in disp_out toggles on the falling edge of core_clk, so disp_clk rises on core edges 2, 6, 10 and so on.
create_generated_clock -name disp_clk -source [get_ports core_clk] -edges {2 4 6} [get_ports disp_clk]
set_clock_uncertainty -setup 2.4 [get_clocks disp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks disp_clk]

# TEST CONTROLS
# Test mode bypasses the reset synchronizers, so the tester drives every reset from rst_n.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is high for shift, so every scan mux passes the chain and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] manapouri_ports.sdc]

# SCAN INPUTS
set_input_delay -clock core_clk -max 8.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 2.0 [get_ports {scan_in[*]}]

# RESET
# In test mode rst_n reaches every flop directly. The bound keeps its release within half a shift cycle.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# The tester holds the clocks while it moves rst_n, so the raw reset has no hold check.
set_false_path -hold -from [get_ports rst_n]
