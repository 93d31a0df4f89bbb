set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4

# LIBRARIES
# The standard cells come first because the first library sets the units. The macros come last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# CELL CHOICE
# Pads are used only where the RTL places them, or input pads turn up as buffers. Delay cells are left to
# hold repair, scan flops to scan insertion, and the plain clock gate gives way to the one with a test enable.
set_dont_use {sg13g2_IOPad* sg13g2_dlygate* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn*}

# REGISTERS
# Every RTL register keeps its own flop and polarity, so that the equivalence and RTL checks pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1

# DESIGN
read_rtl -top manapouri $sources
read_sdc $sdc

# The scan input pads drive nothing until the chains are stitched, so every pad is kept. So are the scan
# output gates, whose chain input is tied low until then.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_IOPad*}]
set_dont_touch [get_cells -hierarchical g_scan_out*u_gate]

# The isolation gates must stay where the RTL puts them, at the strobe and byte sources, or their enable can be
# folded into the logic behind them. The always-on clock gate has its enable tied high and would be removed.
set_dont_touch [get_cells -hierarchical *_isolation.g_bit*u_cell]
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}]

synthesize -stages $out/hints

# RESULTS
write_netlist $out/manapouri.v
write_hints $out/hints
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
