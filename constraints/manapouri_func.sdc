# CORE CLOCK
create_clock -name core_clk -period 8.68 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# LINK CLOCKS
create_clock -name vlink_clk -period 18.82 [get_ports vlink_clk]
create_clock -name slink_clk -period 18.82 [get_ports slink_clk]
set_clock_uncertainty -setup 0.565 [get_clocks {vlink_clk slink_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {vlink_clk slink_clk}]

# DISPLAY CLOCK
# The divider in disp_out toggles on the falling edge of core_clk, so disp_clk rises on core edges 2, 6, 10 and so on.
create_generated_clock -name disp_clk -source [get_ports core_clk] -edges {2 4 6} [get_ports disp_clk]
set_clock_uncertainty -setup 0.521 [get_clocks disp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks disp_clk]

# TEST CONTROLS
# The reset bypasses of test mode are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional operation, so every scan mux passes its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] manapouri_ports.sdc]

# SCAN INPUTS
# The tester holds scan_in steady outside shift, so its functional budget is short. It feeds only the scan
# data pins of the first flop of each chain, the first of which captures on the falling edge.
set_input_delay -clock core_clk -max 1.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.5 [get_ports {scan_in[*]}]

# STATUS OUTPUTS
# The status pins change at most once a display line and are sampled by the monitor over several core cycles.
set_multicycle_path 4 -setup -end -to [get_ports {stat_vlink_sync stat_slink_sync stat_frame_lock stat_alarm}]
# Keeps the hold check of the status pins on the launch edge after the four-cycle setup above.
set_multicycle_path 3 -hold -end -to [get_ports {stat_vlink_sync stat_slink_sync stat_frame_lock stat_alarm}]
# scan_out is held low outside test mode by its gate, so it has no functional path.

# RESET
# rst_n is asserted asynchronously and released through one synchronizer per domain. The bound keeps the
# release within one core cycle at every synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# The reset synchronizers give the removal margin, so the raw reset has no hold check.
set_false_path -hold -from [get_ports rst_n]

# LINK TO CORE CROSSINGS
# Gray line counts, tags, register FIFO words, toggles and link status reach core_clk through synchronizers
# or are qualified by them. The bound of one core period keeps the bits of each Gray word within one sample.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks vlink_clk] -to [get_clocks core_clk]
# Synchronized crossing from the video link, which has no hold relation to core_clk.
set_false_path -hold -from [get_clocks vlink_clk] -to [get_clocks core_clk]
# Same bound for the symbology link, whose register FIFO pointers and storage also cross here.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks slink_clk] -to [get_clocks core_clk]
# Synchronized crossing from the symbology link, which has no hold relation to core_clk.
set_false_path -hold -from [get_clocks slink_clk] -to [get_clocks core_clk]

# CORE TO LINK CROSSINGS
# Link resets, restarts and the read-side Gray counts reach the link domains through synchronizers.
# The bound of one core period keeps the bits of each Gray word within one sample.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks vlink_clk]
# Synchronized crossing into the video link, which has no hold relation to core_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks vlink_clk]
# Same bound into the symbology link.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks slink_clk]
# Synchronized crossing into the symbology link, which has no hold relation to core_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks slink_clk]
