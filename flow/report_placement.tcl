set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  switch [$master getType] {
    BLOCK { set macro_area [expr {$macro_area + $area}] }
    CORE {
      set cell_area [expr {$cell_area + $area}]
      lappend cells $inst
    }
  }
}
puts [format "figure core_area_um2 %.0f" $core_area]
puts [format "figure cell_area_um2 %.0f" $cell_area]
puts [format "figure macro_area_um2 %.0f" $macro_area]
puts [format "figure utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "figure cells %d" [llength $cells]]

# DENSITY IN THE CHANNELS AND SPINE
foreach region $plan(regions) {
  lassign $region name box
  lassign $box x1 y1 x2 y2
  set inside 0.0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set master [$inst getMaster]
      set inside [expr {$inside + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts [format "figure density_%s_pct %.1f" $name [expr {100 * $inside / (($x2 - $x1) * ($y2 - $y1))}]]
}

# READ STAGES AND CAPTURE DISTANCE
# Read data may pass buffers and an enable mux before its capture flop, so
# loads are followed through up to three cells.
proc capture_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] != "CORE" || $depth == 0} {
      lappend loads $iterm
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
        lappend loads {*}[capture_loads [$out getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $loads
}

foreach {unit master port} [list window $::env(WINDOW_MACRO) A_DOUT vbuf $::env(BUFFER_MACRO) B_DOUT \
                             sbuf $::env(BUFFER_MACRO) B_DOUT] {
  set macros {}
  set distances {}
  set uncaptured 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != $master || ![regexp "u_$unit\[./\]" [$inst getName]]} {
      continue
    }
    lappend macros [$inst getName]
    foreach iterm [$inst getITerms] {
      if {![string match $port* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      foreach load [capture_loads [$iterm getNet] 3] {
        if {![[[$load getInst] getMaster] isSequential]} {
          incr uncaptured
          continue
        }
        set flop [[$load getInst] getBBox]
        lappend distances [expr {(abs([$flop xCenter] - [$pin xCenter]) + abs([$flop yCenter] - [$pin yCenter])) / $dbu}]
      }
    }
  }
  if {[llength $macros] == 0} {
    puts "figure ${unit}_read_macros 0"
    continue
  }
  set paths [find_timing_paths -from [get_cells $macros] -path_delay max -group_path_count 1]
  set slack [expr {[llength $paths] ? [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]] : "none"}]
  puts "figure ${unit}_read_slack_ns $slack"
  if {[llength $distances] > 0} {
    set distances [lsort -real $distances]
    set total 0.0
    foreach distance $distances {
      set total [expr {$total + $distance}]
    }
    puts [format "figure %s_capture_distance_um max %.1f mean %.1f over %d loads, %d loads not on a flop" $unit \
      [lindex $distances end] [expr {$total / [llength $distances]}] [llength $distances] $uncaptured]
  }
  if {[llength $paths]} {
    report_checks -from [get_cells $macros] -path_delay max -group_path_count 1 -fields {cap slew fanout} -digits 3
  }
}

# WINDOW ADDRESS STAGE
set window {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $::env(WINDOW_MACRO)} {
    lappend window [$inst getName]
  }
}
set paths [find_timing_paths -to [get_cells $window] -path_delay max -group_path_count 1]
if {[llength $paths]} {
  puts "figure window_address_slack_ns [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]]"
}

# UNIT CENTRES
# Taken from the named registers, since the logic has no names.
foreach unit {u_coord u_regs u_comp u_fetch u_curve u_out u_vrx u_srx} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    if {[string match "*u_core.$unit.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + [$box xCenter] / $dbu}]
      set sum_y [expr {$sum_y + [$box yCenter] / $dbu}]
      incr count
    }
  }
  if {$count > 0} {
    puts [format "figure centre_%s_um %.0f %.0f over %d registers" $unit [expr {$sum_x / $count}] \
      [expr {$sum_y / $count}] $count]
  }
}

# SETUP AND HOLD AT THE SLOW CORNER
# Paths between registers and macros are given apart from port paths,
# since ideal clocks leave out the latency of disp_clk and the scan inputs
# are timed through SCD in functional mode.
set storage [all_registers]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    lappend storage {*}[get_cells [$inst getName]]
  }
}
set internal [find_timing_paths -from $storage -to $storage -path_delay max -group_path_count 1]
set internal_slack [expr {[llength $internal] ? [[lindex $internal 0] slack] * 1e9 : 0}]
puts "figure setup_wns_internal_ns [format %.3f $internal_slack]"
puts "figure setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts "figure setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts "figure hold_wns_ns [format %.3f [sta::worst_slack -min]]"
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 3
