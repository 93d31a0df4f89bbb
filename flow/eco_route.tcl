source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_place.tcl]

proc eco_repair_options {} {
  return {}
}

if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) != ""} {
  source $::env(ECO_HOOKS)
}
source $::env(ECO_START_DIR)/plan.tcl
read_db $::env(ECO_START).odb
write_verilog [results start.v]
read_constraints
set_wire_estimates slow
define_scenes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
propagate_clocks
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PATCH COMMANDS
proc eco_cell {master name x y orient region} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell == "NULL"} {
    error "eco: cannot create $master $name"
  }
  $cell setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  if {$region != ""} {
    [[ord::get_db_block] findGroup $region] addInst $cell
  }
}

proc eco_connect {name pin net_name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $name] findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm == "NULL" || $net == "NULL"} {
    error "eco: no pin $name/$pin or no net $net_name"
  }
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A spare keeps its place. Its inputs leave their tie cell before it takes the new nets.
proc eco_take_spare {name} {
  set cell [[ord::get_db_block] findInst $name]
  $cell setDoNotTouch 0
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      $iterm disconnect
    }
  }
}

# FILL
# Metal fill and filler cells are taken out here and put in again after routing, with the settings of the
# layout's own stages.
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
puts "metal fill removed: [llength $fills] shapes"
remove_fillers

# LOGIC
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
global_route -start_incremental
source $::env(ECO_PATCH_TCL)
source $::env(ECO_SCAN_TCL)
global_connect

# PLACEMENT
# Only new cells move. The cells of the layout stay locked through placement and repair, whose own
# legalizing would otherwise shift them round a resized cell, and get their status back afterwards.
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]] && [dict get $statuses [$inst getName]] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# REPAIR
# Repair may change only the new cells and their own nets, so every cell and net of the layout is kept
# from it and gets its own setting back afterwards. A net of the layout that gained loads keeps its
# loads where they are, which the tap buffers of the patch allow for.
set kept_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -skip_gate_cloning -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) {*}[eco_repair_options]

# A new register that still falls short of the setup margin lets repair size the cells of the layout in its
# fan-in, back to the registers before it, since a new carry can lengthen an old chain. Those cells count as
# resized, and only they may move where a larger size needs room.
proc layout_fanin {net statuses depth} {
  set cells {}
  if {$depth == 0 || $net == "NULL"} {
    return $cells
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    if {[dict exists $statuses [$inst getName]]} {
      lappend cells $inst
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend cells {*}[layout_fanin [$input getNet] $statuses [expr {$depth - 1}]]
      }
    }
  }
  return $cells
}
set opened {}
foreach name $eco_new_cells {
  set inst [$block findInst $name]
  if {$inst == "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set pin [get_pins [$inst getName]/D]
  if {[get_property $pin slack_max] < $::env(SETUP_SLACK_MARGIN)} {
    foreach cell [lsort -unique [layout_fanin [[$inst findITerm D] getNet] $statuses 64]] {
      if {[$cell isDoNotTouch] && [lsearch -exact $kept_cells $cell] >= 0} {
        $cell setDoNotTouch 0
        $cell setPlacementStatus PLACED
        lappend opened $cell
      }
    }
  }
}
puts "layout cells opened to sizing behind late new registers: [llength $opened]"
if {[llength $opened] > 0} {
  repair_timing -setup -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_pin_swap \
    -setup_margin $::env(SETUP_SLACK_MARGIN) {*}[eco_repair_options]
}
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]] && [dict get $statuses [$inst getName]] in {PLACED FIRM}} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
global_connect

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $statuses [$inst getName]]} {
    incr added
    if {[$inst getPlacementStatus] == "UNPLACED"} {
      error "eco: [$inst getName] was not placed"
    }
  }
}
puts "cells new to the layout: $added"
check_placement -verbose

# ROUTING
# The wires of every net whose pins changed are destroyed, and the incremental route takes those nets
# and the new ones. A clock net of the layout that gained a new clock buffer keeps its wire, and the router
# only joins the new pin to it. Routed anew, such a net took another path and new neighbours, and the
# registers behind it moved by up to 20 ps more than the new load alone explains.
set destroyed 0
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL" && [$net getSigType] != "CLOCK"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "wires destroyed on touched nets: $destroyed"

# TRACKS BESIDE CLOCK WIRES
# New wires on the free tracks beside the clock wires of the layout made frozen sinks up to 52 ps later
# through their coupling. While the router runs, the free part of the track on either side of each clock
# wire is blocked. A blocked part keeps the layer's spacing from every shape, ends a pitch short of any
# shape across it, and stays off the lowest routing layer above a cell whose pins are still to be routed,
# since the router reaches those pins through it. Nets with a spacing rule of their own are left out,
# because blocking beside them made the router move 21 of them. Two tracks on either side gained little
# on the frozen sinks, and the sign-off setup slack of the outside test fell from -0.45 to -1.31 ns.
set tech [[ord::get_db] getTech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
array set track_rule {}
foreach layer [$tech getLayers] {
  if {[$layer getType] == "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
    set track_rule([$layer getName]) [list [expr {[$layer getDirection] == "HORIZONTAL"}] [$layer getPitch] \
      [$layer getWidth] [$layer getSpacing]]
  }
}
set pin_layer [$tech findRoutingLayer $lowest]

# Shapes are kept in bins of one pitch across the track direction, as {across_low across_high along_low along_high}.
proc occupy {layer x0 y0 x1 y1} {
  if {![info exists ::track_rule($layer)]} {
    return
  }
  lassign $::track_rule($layer) horizontal pitch width spacing
  if {$horizontal} {
    lassign [list $y0 $y1 $x0 $x1] low high start end
  } else {
    lassign [list $x0 $x1 $y0 $y1] low high start end
  }
  for {set bin [expr {($low - $spacing) / $pitch}]} {$bin <= ($high + $spacing) / $pitch} {incr bin} {
    lappend ::occupied($layer,$bin) [list $low $high $start $end]
  }
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set boxes [expr {$via == "NULL" ? [[$shape getVia] getBoxes] : [$via getBoxes]}]
        lassign [$shape getViaXY] x y
        foreach box $boxes {
          if {[$box getTechLayer] != "NULL"} {
            occupy [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
          }
        }
      } else {
        occupy [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          if {[$part getTechLayer] != "NULL"} {
            occupy [[$part getTechLayer] getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]
          }
        }
      } else {
        occupy [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
# Macros and pads are taken whole on every routing layer, with a margin, and so are the few cells that have
# shapes above Metal1.
set margin [expr {2 * $dbu}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set whole [expr {[$master getType] == "BLOCK" || [string match PAD* [$master getType]]}]
  if {!$whole && ![info exists upper_shapes([$master getName])]} {
    set upper_shapes([$master getName]) 0
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] != "NULL" && [info exists track_rule([[$box getTechLayer] getName])]} {
        set upper_shapes([$master getName]) 1
      }
    }
  }
  set box [$inst getBBox]
  lassign [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
    [expr {[$box yMax] + $margin}]] x0 y0 x1 y1
  if {$whole || $upper_shapes([$master getName])} {
    foreach layer [array names track_rule] {
      occupy $layer $x0 $y0 $x1 $y1
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] == "NULL"} {
      occupy [$pin_layer getName] $x0 $y0 $x1 $y1
      break
    }
  }
}

set blockers {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK" || [$net getWire] == "NULL" || [$net getNonDefaultRule] != "NULL"} {
    continue
  }
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia] || ![info exists track_rule([[$shape getTechLayer] getName])]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    lassign $track_rule($layer) horizontal pitch width spacing
    if {$horizontal} {
      lassign [list [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]] low high start end
    } else {
      lassign [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]] low high start end
    }
    if {$end - $start < 2 * $pitch || $high - $low > $end - $start} {
      continue
    }
    foreach track {-1 1} {
      set middle [expr {($low + $high) / 2 + $track * $pitch}]
      set band_low [expr {$middle - $width / 2}]
      set band_high [expr {$band_low + $width}]
      set taken {}
      for {set bin [expr {($band_low - $spacing) / $pitch}]} {$bin <= ($band_high + $spacing) / $pitch} {incr bin} {
        if {![info exists occupied($layer,$bin)]} {
          continue
        }
        foreach item $occupied($layer,$bin) {
          lassign $item other_low other_high other_start other_end
          if {$other_high + $spacing > $band_low && $other_low - $spacing < $band_high
              && $other_end + $pitch > $start && $other_start - $pitch < $end} {
            lappend taken [list [expr {$other_start - $pitch}] [expr {$other_end + $pitch}]]
          }
        }
      }
      set from $start
      foreach interval [concat [lsort -integer -index 0 $taken] [list [list $end $end]]] {
        lassign $interval taken_start taken_end
        if {$taken_start - $from >= $pitch} {
          set box [expr {$horizontal ? [list $from $band_low $taken_start $band_high]
                                     : [list $band_low $from $band_high $taken_start]}]
          lappend blockers [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
        }
        set from [expr {max($from, $taken_end)}]
      }
    }
  }
}
array unset occupied
puts "tracks beside clock wires blocked while routing: [llength $blockers] pieces"

global_route -end_incremental -congestion_report_file [results congestion.rpt]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc [results route_drc.rpt] -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 {*}[detailed_route_options]
foreach blocker $blockers {
  odb::dbObstruction_destroy $blocker
}
check_antennas
route_checks

# The same fill as the final stage of the layout, over the same area.
proc metal_fill {} {
  global plan
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set inset [expr {($plan(io_offset) + $plan(pad_height)) * $dbu + 1}]
  set area [list [expr {[$die xMin] + $inset}] [expr {[$die yMin] + $inset}] [expr {[$die xMax] - $inset}] \
    [expr {[$die yMax] - $inset}]]
  density_fill -rules $::env(FILL_CONFIG) -area [lmap value $area {expr {$value / double($dbu)}}]
}

# POST-ROUTE SIZING
# Placement repair works from estimates, while sign-off times the slow corner on an extraction of the routed
# wires. New cells on long new wires then came out too small, and the outside test that met timing here
# missed by 0.45 ns at sign-off (run e4). The routed wires are therefore extracted as sign-off extracts them,
# by flow/extract_corners.tcl on a DEF of this database, without the metal fill and with the technology LEF's
# cut resistances, and read at the slow corner's capacitance, and the new cells alone are sized again. No
# cell is added, so the instance count stays, and the nets of the resized cells are routed again before the
# fill is drawn.
set flow_dir [file dirname [info script]]
proc read_routed_wires {name corner} {
  write_def [results $name.def]
  file mkdir [results $name.extracted]
  set ::env(EXTRACT_LAYOUT) [results $name]
  set ::env(EXTRACT_DIR) [results $name.extracted]
  if {[catch {exec {*}$::env(EXTRACT_COMMAND) [file join $::flow_dir extract_corners.tcl] \
                > [results $name.extracted/extract.log] 2>@1} message]} {
    error "eco: the extraction of [results $name.def] failed: $message"
  }
  read_spef [results $name.extracted/$corner.spef]
}

read_routed_wires eco_sizing slow
set masters [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setDoNotTouch 1
  } else {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}
puts "setup slack before post-route sizing: [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
global_route -start_incremental

# The repair command estimates its wires again, so the new cells on each path short of the margin are
# sized up here, one drive step a round, on the extracted wires.
proc larger_cell {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem drive]} {
    return ""
  }
  foreach step {2 4 8 16} {
    if {$step > $drive && [llength [get_lib_cells -quiet */$stem$step]] > 0 \
        && [lsearch -exact $::env(DONT_USE_CELLS) $stem$step] < 0} {
      return $stem$step
    }
  }
  return ""
}

set margin [expr {$::env(SETUP_SLACK_MARGIN) * 1e-9}]
for {set round 1} {$round <= 12} {incr round} {
  set upsized [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {![dict exists $masters $name] || [dict exists $upsized $name] || ![$pin is_driver]} {
        continue
      }
      set cell [larger_cell [get_name [$inst liberty_cell]]]
      if {$cell != ""} {
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
        dict set upsized $name 1
      }
    }
  }
  puts "post-route sizing round $round: [dict size $upsized] cells up, worst setup slack\
    [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
  if {[dict size $upsized] == 0} {
    break
  }
}
set resized {}
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst != "NULL" && [[$inst getMaster] getName] != $master} {
    lappend resized $inst
  }
}
puts "new cells resized after routing: [llength $resized]"
puts "setup slack after post-route sizing: [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
remove_fillers
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]] && [dict get $statuses [$inst getName]] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setDoNotTouch 0
    if {[dict get $statuses [$inst getName]] in {PLACED FIRM}} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
}
global_connect
set rerouted 0
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "nets routed again after sizing: $rerouted"
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc [results route_drc.rpt] -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 {*}[detailed_route_options]
check_antennas

# HOLD ON THE ROUTED WIRES
# The hold repair before routing works on estimates. On the routed wires of record R21, nine ends in the
# compositor, whose paths from the symbology buffer the patch had made anew, missed hold at fast in shift by
# up to 26 ps at sign-off. As in the layout's detailed-route stage, hold is repaired on the routed wires
# extracted as sign-off extracts them, each corner on its own file, at the ends that miss the margin. Only
# the new cells move, and the nets whose pins changed are routed again.
proc read_routed_scenes {name} {
  write_def [results $name.def]
  file mkdir [results $name.extracted]
  set ::env(EXTRACT_LAYOUT) [results $name]
  set ::env(EXTRACT_DIR) [results $name.extracted]
  if {[catch {exec {*}$::env(EXTRACT_COMMAND) [file join $::flow_dir extract_corners.tcl] \
                > [results $name.extracted/extract.log] 2>@1} message]} {
    error "eco: the extraction of [results $name.def] failed: $message"
  }
  foreach mode {func shift} {
    read_spef -corner ${mode}_slow [results $name.extracted/slow.spef]
    read_spef -corner ${mode}_fast [results $name.extracted/fast.spef]
  }
}

# As in the layout's detailed-route stage, a pass after the first reads the rerouted wires again and repairs
# what is still short of the margin (HOLD_ROUTED_PASSES), since routing the changed nets again moves the hold
# of their other sinks.
proc eco_worst_hold {} {
  set worst 1e30
  foreach scene $::scenes {
    set worst [expr {min($worst, [sta::worst_slack -min -scene $scene])}]
  }
  return $worst
}

proc eco_repair_routed_hold {name} {
  set block [ord::get_db_block]
  read_routed_scenes $name
  puts "timing on the routed wires before hold repair ($name)"
  report_scenes
  set worst [eco_worst_hold]
  if {$name != "eco_hold_wires" && $worst >= $::env(HOLD_SLACK_MARGIN)} {
    puts [format "hold repair pass %s: worst hold %.3f ns, at least the margin, nothing to repair" $name $worst]
    return 0
  }
  remove_fillers
  set hold_statuses [dict create]
  foreach inst [$block getInsts] {
    dict set hold_statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves {*}$::env(ROUTED_HOLD_OPTIONS)
  detailed_placement
  set hold_added 0
  set hold_rerouted 0
  foreach inst [$block getInsts] {
    if {[dict exists $hold_statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $hold_statuses [$inst getName]]
      continue
    }
    incr hold_added
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr hold_rerouted
      }
    }
  }
  puts "cells added by hold repair on the routed wires ($name): $hold_added, nets routed again: $hold_rerouted"
  global_connect
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  detailed_route -output_drc [results route_drc.rpt] -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 {*}[detailed_route_options]
  check_antennas
  return $hold_added
}

eco_repair_routed_hold eco_hold_wires
for {set pass 2} {$pass <= $::env(HOLD_ROUTED_PASSES)} {incr pass} {
  if {[eco_repair_routed_hold eco_hold_wires_$pass] == 0} {
    break
  }
}
route_checks

set legal_stage 1
source [file join [file dirname [info script]] checks.tcl]
save_stage eco_route
write_verilog [results eco_route.v]

# METAL FILL
metal_fill
puts "metal fill: [llength [$block getFills]] shapes"
write_db [results final.odb]
write_def [results final.def]

# ROUTED TIMING
read_routed_wires eco_timing slow
puts "timing on extracted wires"
report_scenes
