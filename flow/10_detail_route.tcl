source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_place.tcl]
load_stage 9_global_route
define_scenes
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
propagate_clocks
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ROW FILL
# The rows are closed with decap cells, which carry more Activ and GatPoly than
# plain fillers, and with fillers where a gap is too narrow for a decap cell.
# They go in ahead of detailed routing, so that the router keeps clear of the
# decap cells' Metal1. Put in after routing, decap cells break rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc [results route_drc.rpt] -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 {*}[detailed_route_options]
check_antennas

# ROUTE CHECKS
route_checks

# The database and DEF are written before extraction, which drops the router's patches.
set legal_stage 1
source [file join [file dirname [info script]] checks.tcl]
save_stage 10_detail_route
write_verilog [results 10_detail_route.v]

# ROUTED TIMING
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef [results 10_detail_route.spef]
read_spef [results 10_detail_route.spef]
puts "timing on extracted wires"
report_scenes
