source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_place.tcl]
source [results plan.tcl]
load_stage 7_detail_place
define_scenes
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ROOT CLOCK GATES
# The root gates are those on the core_clk pad's own net, one for each branch of
# the core clock, the always-on one included. The register file's own gates
# stay beside their registers. The placer pulls the root gates toward their
# loads, up to 1.5 mm up the spine, and the tree then carries core_clk up to
# each gate and back down. They are fixed at the south end of the spine beside
# the core_clk pad instead, in rows from its west edge, so that every branch
# starts at the root.
source $::env(CLOCK_ROOTS)
set expected [llength [lsearch -all -inline -index 2 [lsearch -all -inline -index 0 $clock_roots core_clk] pad]]
set dbu [$block getDbUnitsPerMicron]
set spine [lindex [lsearch -inline -index 0 $plan(regions) spine] 1]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set first_x [expr {round(([lindex $spine 0] + $::env(ROOT_GATE_INSET)) * $dbu)}]
set first_x [expr {[$core xMin] + ($first_x - [$core xMin]) / $site_width * $site_width}]
set last_x [expr {round([lindex $spine 2] * $dbu)}]
set x $first_x
set y [expr {[$core yMin] + $row_height}]
set gates {}
foreach iterm [[core_net_of_port $block core_clk] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] != $::env(ROOT_GATE_CELL)} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $last_x} {
    set x $first_x
    set y [expr {$y + 2 * $row_height}]
  }
  $inst setLocation $x $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  lappend gates $inst
  set x [expr {$x + 8 * $site_width + $width}]
}
if {[llength $gates] != $expected} {
  error "expected $expected root clock gates on the core_clk pad, found [llength $gates]"
}
detailed_placement
foreach inst $gates {
  $inst setPlacementStatus FIRM
  puts [format "root gate %s at %.2f %.2f" [$inst getName] {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}]]
}
estimate_parasitics -placement

# CLOCK TREES
# IHP's fanout limit of 8 holds on clock nets too, so the leaf clusters stop at 8.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  {*}[clock_tree_options]
global_connect

# POST-TREE CONSTRAINTS
# The port budgets follow the tree once it is built, so both SDCs are read
# again. Reading them makes the clocks ideal, so they are propagated once more.
set ::clock_tree_built 1
read_constraints
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
propagate_clocks
estimate_parasitics -placement
report_scenes

# TIMING REPAIR
# The gates in front of the scan output pads keep their cell, by which the scan
# check finds the chain ends. With the gated branches they were upsized.
foreach port [get_ports scan_out*] {
  foreach iterm [[core_net_of_port $block [get_full_name $port]] getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}
repair_design
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_scenes
set legal_stage 1
source [file join [file dirname [info script]] checks.tcl]
save_stage 8_clock_tree
