source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_place.tcl]
set estimate_wires routing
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

# HOLD ON THE ROUTED WIRES
# Repaired on estimates, hold took delay cells that no corner needs on the extraction that sign-off reads:
# the estimates put the clock tree's nets, which have wider spacing on its upper levels, on the signal nets'
# figures at global route, and so its branches' skew. Hold is repaired here instead, on the routed wires
# extracted as sign-off extracts them (flow/extract_corners.tcl on a DEF of this database), each corner with
# its own file. Only the new cells move: every cell of the layout is locked through their legalization,
# the nets whose pins changed lose their wires and are routed again with the new ones.
set flow_dir [file dirname [info script]]
proc read_routed_wires {name} {
  write_def [results $name.def]
  file mkdir [results $name.extracted]
  set ::env(EXTRACT_LAYOUT) [results $name]
  set ::env(EXTRACT_DIR) [results $name.extracted]
  if {[catch {exec {*}$::env(EXTRACT_COMMAND) [file join $::flow_dir extract_corners.tcl] \
                > [results $name.extracted/extract.log] 2>@1} message]} {
    error "the extraction of [results $name.def] failed: $message"
  }
  foreach mode {func shift} {
    read_spef -corner ${mode}_slow [results $name.extracted/slow.spef]
    read_spef -corner ${mode}_fast [results $name.extracted/fast.spef]
  }
}

# The nets whose wires the repair destroys are routed again on other tracks, which moves the hold of their
# other sinks: on the layout of record R25 a macro data input lost 0.06 ns that way, from 0.021 ns on the
# repair's own view to -0.040 ns. A second pass therefore reads the rerouted wires as sign-off extracts them and
# repairs what is still short of the margin (HOLD_ROUTED_PASSES).
proc worst_hold {} {
  set worst 1e30
  foreach scene $::scenes {
    set worst [expr {min($worst, [sta::worst_slack -min -scene $scene])}]
  }
  return $worst
}

proc repair_routed_hold {name} {
  set block [ord::get_db_block]
  read_routed_wires $name
  puts "timing on the routed wires before hold repair ($name)"
  report_scenes
  set worst [worst_hold]
  if {$name != "10_hold_wires" && $worst >= $::env(HOLD_SLACK_MARGIN)} {
    puts [format "hold repair pass %s: worst hold %.3f ns, at least the margin, nothing to repair" $name $worst]
    return 0
  }
  remove_fillers
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves {*}$::env(ROUTED_HOLD_OPTIONS)
  detailed_placement
  set added 0
  set rerouted 0
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
      continue
    }
    incr added
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  puts "cells added by hold repair on the routed wires ($name): $added, nets routed again: $rerouted"
  global_connect
  global_route -end_incremental -congestion_report_file [results congestion_$name.rpt]
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  detailed_route -output_drc [results route_drc.rpt] -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 {*}[detailed_route_options]
  check_antennas
  return $added
}

if {$::env(HOLD_REPAIR_ROUTED)} {
  repair_routed_hold 10_hold_wires
  for {set pass 2} {$pass <= $::env(HOLD_ROUTED_PASSES)} {incr pass} {
    if {[repair_routed_hold 10_hold_wires_$pass] == 0} {
      break
    }
  }
}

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
