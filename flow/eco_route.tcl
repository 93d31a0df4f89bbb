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
source $::env(PLATFORM_DIR)/setRC.tcl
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
# and the new ones.
set destroyed 0
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "wires destroyed on touched nets: $destroyed"
global_route -end_incremental -congestion_report_file [results congestion.rpt]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -output_drc [results route_drc.rpt] -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 {*}[detailed_route_options]
check_antennas
route_checks

set legal_stage 1
source [file join [file dirname [info script]] checks.tcl]
save_stage eco_route
write_verilog [results eco_route.v]

# METAL FILL
# The same fill as the final stage of the layout, over the same area.
set die [$block getDieArea]
set inset [expr {($plan(io_offset) + $plan(pad_height)) * $dbu + 1}]
set area [list [expr {[$die xMin] + $inset}] [expr {[$die yMin] + $inset}] [expr {[$die xMax] - $inset}] \
  [expr {[$die yMax] - $inset}]]
density_fill -rules $::env(FILL_CONFIG) -area [lmap value $area {expr {$value / double($dbu)}}]
puts "metal fill: [llength [$block getFills]] shapes"
write_db [results final.odb]
write_def [results final.def]

# ROUTED TIMING
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef [results eco_route.spef]
read_spef [results eco_route.spef]
puts "timing on extracted wires"
report_scenes
