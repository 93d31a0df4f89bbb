source [file join [file dirname [info script]] common.tcl]
source [results scan_chains.tcl]
source [results plan.tcl]
load_stage 5_global_place
set block [ord::get_db_block]
set db [ord::get_db]

# Capture flops at the macro pins are kept from edits, so their scan pins
# are opened for the stitch and closed again.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc net_of {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    reconnect $iterm $net
  }
  return $net
}

# STITCH BY PLAN
set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
set tie_master [$db findMaster sg13g2_tiehi]
set chain_index 0
foreach chain $scan_chains {
  lassign $chain scan_in scan_out items
  set head [$block findInst [pad_of_port $block $scan_in]]
  set previous_net [net_of $head p2c scan_in_core_$chain_index]
  set previous_flop NULL
  set count 0
  set lockups 0
  foreach item $items {
    lassign $item kind name
    if {$kind == "flop"} {
      set flop [$block findInst $name]
      if {$flop == "NULL"} {
        error "scan flop $name is not in the layout"
      }
      reconnect [$flop findITerm SCD] $previous_net
      set previous_net [net_of $flop Q scan_chain${chain_index}_$count]
      set previous_flop $flop
      incr count
      continue
    }

    # A lockup latch opens while the launching clock is low, so the next
    # domain samples data held from the previous edge.
    set suffix ${chain_index}_$lockups
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_$suffix]
    set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$suffix]
    lassign [$previous_flop getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    [$latch findITerm D] connect $previous_net
    [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
    set tie_net [odb::dbNet_create $block scan_lockup_high_$suffix]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    set previous_net [odb::dbNet_create $block scan_lockup_q_$suffix]
    [$latch findITerm Q] connect $previous_net
    incr lockups
  }

  # The chain ends at the scan output gate in front of the pad, whose chain input was tied low until now.
  set pad [$block findInst [pad_of_port $block $scan_out]]
  set gate {}
  foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate == {} || [[$gate getMaster] getName] != $::env(SCAN_OUT_GATE_CELL)} {
    error "no $::env(SCAN_OUT_GATE_CELL) drives the pad of $scan_out"
  }
  set output [$gate findITerm A]
  set old_net [$output getNet]
  reconnect $output $previous_net
  if {$old_net != "NULL" && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {[string match *tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan chain $scan_in to $scan_out: $count flops, $lockups lockup latches"
  incr chain_index
}

global_connect

# SCAN ENABLE TREE AND TIMING REPAIR
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
repair_design
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
source [file join [file dirname [info script]] report_placement.tcl]
set legal_stage 0
source [file join [file dirname [info script]] checks.tcl]

save_stage 6_stitch
