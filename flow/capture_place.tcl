# PIN-SIDE CAPTURE
# Each read data pin gets its capture flop, and the enable logic ahead of
# it, on the two rows just past the macro halo and level with the pin. The
# cells go on legal sites, marked FIRM and kept from resizing, so neither
# placer nor repair drags them toward the logic that they feed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_PLACE_HALO) * $dbu)}]

proc capture_cluster {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] != "CORE"} {
      continue
    }
    if {[$master isSequential]} {
      return [list $inst]
    }
    if {$depth == 0} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
        set found [capture_cluster [$out getNet] [expr {$depth - 1}]]
        if {[llength $found] > 0} {
          return [linsert $found end $inst]
        }
      }
    }
  }
  return {}
}

set placed_clusters 0
set skipped_clusters 0
foreach macro [$block getInsts] {
  set master [[$macro getMaster] getName]
  if {$master == $::env(WINDOW_MACRO)} {
    set port A_DOUT
  } elseif {$master == $::env(BUFFER_MACRO)} {
    set port B_DOUT
  } else {
    continue
  }

  # Two rows on the pin side, nearest first
  set box [$macro getBBox]
  set pins_up [expr {[$macro getOrient] == "MX"}]
  set levels {}
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] > [$box xCenter] || [$area xMax] < [$box xCenter]} {
      continue
    }
    if {$pins_up && [$area yMin] >= [$box yMax] + $halo} {
      lappend levels [list [$area yMin] $row]
    } elseif {!$pins_up && [$area yMax] <= [$box yMin] - $halo} {
      lappend levels [list [expr {-[$area yMin]}] $row]
    }
  }
  set levels [lrange [lsort -integer -index 0 $levels] 0 1]
  set cursor {}
  foreach level $levels {
    lappend cursor [[[lindex $level 1] getBBox] xMin]
  }

  set pins {}
  foreach iterm [$macro getITerms] {
    if {[string match $port* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"} {
      lappend pins [list [[$iterm getBBox] xCenter] $iterm]
    }
  }
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry pin_x iterm
    set cells [capture_cluster [$iterm getNet] 2]
    if {[llength $cells] == 0 || [lsearch -exact [lmap cell $cells {$cell getPlacementStatus}] FIRM] >= 0} {
      incr skipped_clusters
      continue
    }
    set width 0
    foreach cell $cells {
      incr width [[$cell getMaster] getWidth]
    }

    # The row that lets the cluster sit closest to the pin wins.
    set best {}
    for {set index 0} {$index < [llength $levels]} {incr index} {
      set row [lindex $levels $index 1]
      set area [$row getBBox]
      set site [[$row getSite] getWidth]
      set x [expr {max($pin_x - $width / 2, [lindex $cursor $index])}]
      set x [expr {[$area xMin] + int(ceil(double($x - [$area xMin]) / $site)) * $site}]
      if {$x + $width > [$area xMax]} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $pin_x)}]
      if {$best == {} || $cost < [lindex $best 0]} {
        set best [list $cost $index $x]
      }
    }
    if {$best == {}} {
      incr skipped_clusters
      continue
    }
    lassign $best cost index x
    set row [lindex $levels $index 1]
    foreach cell $cells {
      $cell setOrient [$row getOrient]
      $cell setLocation $x [[$row getBBox] yMin]
      $cell setPlacementStatus FIRM
      set_dont_touch [get_cells [$cell getName]]
      incr x [[$cell getMaster] getWidth]
    }
    lset cursor $index $x
    incr placed_clusters
  }
}
puts "pin-side capture: $placed_clusters clusters placed, $skipped_clusters pins without a free cluster"

# FRAME GATES
# Each link's frame gate goes on the legal site nearest its clock pad, as the
# root gates of core_clk go beside theirs, so that the gated branch starts at
# the pad and not wherever the placer would pull the gate among its loads.
set core [$block getCoreArea]
foreach port $::env(LINK_CLOCK_PORTS) {
  set gates {}
  foreach iterm [[core_net_of_port $block $port] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] == $::env(ROOT_GATE_CELL) && [string match $::env(FRAME_GATE_PATTERN) [$inst getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] != 1} {
    error "expected one frame gate on the $port pad, found [llength $gates]"
  }
  set gate [lindex $gates 0]
  set width [[$gate getMaster] getWidth]
  set pad [[$block findInst [pad_of_port $block $port]] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - $width, [$pad xCenter] - $width / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], [$pad yCenter]))}]
  set best {}
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] > $x || [$area xMax] < $x + $width} {
      continue
    }
    set cost [expr {abs(([$area yMin] + [$area yMax]) / 2 - $y)}]
    if {$best == {} || $cost < [lindex $best 0]} {
      set best [list $cost $row]
    }
  }
  if {$best == {}} {
    error "no row takes the frame gate of $port"
  }
  set row [lindex $best 1]
  set area [$row getBBox]
  set site [[$row getSite] getWidth]
  $gate setOrient [$row getOrient]
  $gate setLocation [expr {[$area xMin] + ($x - [$area xMin]) / $site * $site}] [$area yMin]
  $gate setPlacementStatus FIRM
  puts [format "frame gate %s at %.2f %.2f" [$gate getName] {*}[lmap value [$gate getLocation] {expr {$value / double($dbu)}}]]
}
