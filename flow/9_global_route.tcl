source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_place.tcl]
set estimate_wires routing
load_stage 8_clock_tree
define_scenes
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
propagate_clocks

# ROUTING TRACKS
# The platform's tracks miss the cell grid (0.48 um sites, 0.42 um rails
# pitch), so Metal1 to Metal5 get tracks at 0.48 um in x and 0.42 um in y.
set tech [[ord::get_db] getTech]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $name]]
  if {$grid != "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
  make_tracks $name -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# LAYERS
# Crowding Metal2 slows detailed routing most, so the lower layers keep more
# of their tracks free than the upper ones.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# FIRST ROUTE
global_route -congestion_report_file [results congestion_first.rpt] -verbose
estimate_parasitics -global_routing
puts "timing at the first global route"
report_scenes

# REPAIR ON ROUTED ESTIMATES
# Slew and load keep a margin below their limits, because sign-off's extraction reads a few percent above these
# estimates, and more where an ECO later routes and fills beside a net. scan_en is held constant in both modes,
# which hides the slew of its tree from the repair while sign-off judges it, so the constant is lifted for the
# repair and set again from the modes' constraints afterwards.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
set_mode func
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
foreach {mode level} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $level [get_ports scan_en]
}
set_mode func
# With hold repaired on the routed wires, this stage repairs setup alone.
if {$::env(HOLD_REPAIR_ROUTED)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
} else {
  repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
}
detailed_placement
global_connect

# ANTENNAS
global_route -congestion_report_file [results congestion.rpt]
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file [results congestion.rpt] -guide_file [results route.guide]
check_antennas

# REPORTS
estimate_parasitics -global_routing
puts "timing after repair and antennas"
report_scenes
set legal_stage 1
source [file join [file dirname [info script]] checks.tcl]
save_stage 9_global_route
