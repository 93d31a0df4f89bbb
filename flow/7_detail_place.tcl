source [file join [file dirname [info script]] common.tcl]
source [results plan.tcl]
load_stage 6_stitch
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] spare_cells.tcl]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] report_placement.tcl]
set legal_stage 1
source [file join [file dirname [info script]] checks.tcl]
save_stage 7_detail_place
write_verilog [results 7_detail_place.v]
