source [file join [file dirname [info script]] common.tcl]
source [results plan.tcl]
load_stage 4_grid
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Shared tie nets reach across the die to macro BIST pins, so each load
# gets its own tie cell before the cells are spread.
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
global_connect

source [file join [file dirname [info script]] capture_place.tcl]

# UNIT FENCE
# The fenced units' registers, with the logic in the fan-in of those
# registers, go into a region above the spine's north end. A region keeps
# all other cells out, so it is sized from its members at FENCE_DENSITY.
proc fanin_cells {net seen_name} {
  upvar #0 $seen_name seen
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[info exists seen($inst)] || [$master getType] != "CORE" || [$master isSequential]
        || [$inst getPlacementStatus] == "FIRM"} {
      continue
    }
    set seen($inst) 1
    lappend cells $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] != "NULL"} {
        lappend cells {*}[fanin_cells [$input getNet] $seen_name]
      }
    }
  }
  return $cells
}

set dbu [$block getDbUnitsPerMicron]
set members {}
array set fence_seen {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp "\[./\]([join $::env(FENCE_UNITS) |])\[./\]" [$inst getName]]} {
    lappend members $inst
    set fence_seen($inst) 1
  }
}
set registers [llength $members]
foreach inst [lrange $members 0 end] {
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] != "NULL" && ![[$input getNet] isSpecial]
        && [[$input getMTerm] getName] ni {CLK RESET_B SCE}} {
      lappend members {*}[fanin_cells [$input getNet] fence_seen]
    }
  }
}
set area 0.0
foreach inst $members {
  set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
}
lassign $plan(fence) x_min y_min x_max y_max x_centre
set side [expr {sqrt($area / $::env(FENCE_DENSITY))}]
set x1 [expr {max($x_min, min($x_centre - $side / 2, $x_max - $side))}]
set x2 [expr {min($x_max, $x1 + $side)}]
set y2 [expr {min($y_max, $y_min + $area / $::env(FENCE_DENSITY) / ($x2 - $x1))}]
set region [odb::dbRegion_create $block fence_above_window]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y_min * $dbu)}] \
  [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
set group [odb::dbGroup_create $region fence_above_window]
foreach inst $members {
  $group addInst $inst
}
puts [format "unit fence: %d registers and %d cells of their fan-in, %.0f um2, in %.1f %.1f %.1f %.1f" \
  $registers [expr {[llength $members] - $registers}] $area $x1 $y_min $x2 $y2]

# ALWAYS-ON REGION
# The core_clk registers of the units on the always-on branch, with their
# fan-in, go into a second region east of the fence. The branch then reaches
# them in one short subtree instead of following each unit to its pads.
set members {}
foreach cell [all_registers -clock core_clk -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {[regexp "\[./\]([join $::env(ALWAYS_ON_UNITS) |])\[./\]" [$inst getName]] && ![info exists fence_seen($inst)]} {
    lappend members $inst
    set fence_seen($inst) 1
  }
}
set registers [llength $members]
foreach inst [lrange $members 0 end] {
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] != "NULL" && ![[$input getNet] isSpecial]
        && [[$input getMTerm] getName] ni {CLK RESET_B SCE}} {
      lappend members {*}[fanin_cells [$input getNet] fence_seen]
    }
  }
}
set area 0.0
foreach inst $members {
  set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
}
set side [expr {sqrt($area / $::env(FENCE_DENSITY))}]
set east_x1 [expr {min($x2, $x_max - $side)}]
set east_x2 [expr {min($x_max, $east_x1 + $side)}]
set east_y2 [expr {min($y_max, $y_min + $area / $::env(FENCE_DENSITY) / ($east_x2 - $east_x1))}]
set region [odb::dbRegion_create $block always_on]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($east_x1 * $dbu)}] [expr {round($y_min * $dbu)}] \
  [expr {round($east_x2 * $dbu)}] [expr {round($east_y2 * $dbu)}]
set group [odb::dbGroup_create $region always_on]
foreach inst $members {
  $group addInst $inst
}
puts [format "always-on region: %d registers and %d cells of their fan-in, %.0f um2, in %.1f %.1f %.1f %.1f" \
  $registers [expr {[llength $members] - $registers}] $area $east_x1 $y_min $east_x2 $east_y2]

# The first placement only orders the scan chains, so it is not timing driven.
global_placement -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
source [file join [file dirname [info script]] report_placement.tcl]
set legal_stage 0
source [file join [file dirname [info script]] checks.tcl]
save_stage 5_global_place
