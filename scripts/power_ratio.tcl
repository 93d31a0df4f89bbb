foreach name {POWER_LIBERTY POWER_NETLIST POWER_SPEF POWER_TOP POWER_SDC POWER_SCOPE IDLE_VCD FULL_LOAD_VCD
              POWER_LINES POWER_LINE_CYCLES POWER_ROOT_GATES POWER_MAX_PERCENT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "power: FAIL, $name is not set"
    exit 1
  }
}
foreach file [concat $env(POWER_LIBERTY) $env(POWER_NETLIST) $env(POWER_SPEF) $env(POWER_SDC) $env(IDLE_VCD) \
                $env(FULL_LOAD_VCD)] {
  if {![file readable $file]} {
    puts "power: FAIL, cannot read $file"
    exit 1
  }
}
source [file join [file dirname [info script]] power_groups.tcl]

# DESIGN
if {[catch {
  foreach library $env(POWER_LIBERTY) {
    read_liberty $library
  }
  read_verilog $env(POWER_NETLIST)
  link_design $env(POWER_TOP)
  read_sdc $env(POWER_SDC)
  set_propagated_clock [all_clocks]
  read_spef $env(POWER_SPEF)
  group_cells
} message]} {
  puts "power: FAIL, $message"
  exit 1
}

# Span of a dump from its first to its last time stamp, in ns.
proc vcd_span {vcd} {
  set handle [open $vcd r]
  set header ""
  while {[gets $handle line] >= 0 && ![string match {*$enddefinitions*} $line]} {
    if {[string length $header] < 4096} {
      append header "$line\n"
    }
  }
  set first ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^#(\d+)} $line -> first]} {
      break
    }
  }
  seek $handle [expr {max(0, [file size $vcd] - 65536)}]
  set last ""
  foreach line [split [read $handle] "\n"] {
    regexp {^#(\d+)} $line -> last
  }
  close $handle
  if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> multiplier unit]} {
    error "$vcd has no time scale"
  }
  if {$first eq "" || $last eq ""} {
    error "$vcd has no time stamps"
  }
  set scale [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]
  return [expr {($last - $first) * $multiplier * $scale}]
}

proc add_power {groups_name group power} {
  upvar $groups_name groups
  if {[dict exists $groups $group]} {
    set power [expr {[dict get $groups $group] + $power}]
  }
  dict set groups $group $power
}

# Reads one run's activity and returns the power of each unit and each clock root, with the standard-cell
# sum, which must agree with the groups of the power report. The root gates must be closed in idle and open
# at full load, which also tells the two dumps apart.
proc run_power {label vcd gates_open} {
  global env cell_unit cell_root cell_reference
  set period [get_property [get_clocks core_clk] period]
  set span [vcd_span $vcd]
  set expected [expr {$env(POWER_LINES) * $env(POWER_LINE_CYCLES) * $period}]
  puts "\n$label: [file tail $vcd], [format %.3f $span] ns of activity"
  if {abs($span - $expected) > $period} {
    error "$vcd spans [format %.3f $span] ns, not the $env(POWER_LINES) lines of [format %.3f $expected] ns"
  }
  # Activity left from the run before would stand in for every pin that this dump misses.
  foreach pin [get_pins *] {
    sta::unset_power_pin_activity $pin
  }
  read_vcd -scope $env(POWER_SCOPE) $vcd

  # A dump whose names miss the netlist leaves the default activity in place, so coverage is checked.
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]} {
    error "no annotation count for $vcd"
  }
  set unannotated 0
  regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
  puts "pins with activity from the dump: $annotated, without: $unannotated"
  if {$annotated == 0 || $unannotated > 0.01 * ($annotated + $unannotated)} {
    error "$vcd covers too few pins under the scope $env(POWER_SCOPE)"
  }
  foreach gate $env(POWER_ROOT_GATES) {
    set toggles [expr {[lindex [get_property [get_pins $gate/GCLK] activity] 0] * $period * 1e-9}]
    puts [format "%s/GCLK: %.3f toggles a core cycle" $gate $toggles]
    if {($gates_open && $toggles < 1.9) || (!$gates_open && $toggles > 0.0)} {
      error "root gate $gate is [expr {$gates_open ? "closed" : "open"}] in the $label dump"
    }
  }
  report_power

  # Groups are total, sequential, combinational, clock, macro and pad, each as internal, switching,
  # leakage and total.
  set groups [sta::design_power [sta::cmd_scene]]
  if {[llength $groups] != 24} {
    error "the power report gave [llength $groups] figures, not 24"
  }
  set cells [expr {[lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15]}]

  set units [dict create]
  set roots [dict create]
  set sum 0.0
  foreach instance [get_cells *] {
    if {![standard_cell $cell_reference($instance)]} {
      continue
    }
    set figures [sta::instance_power $instance [sta::cmd_scene]]
    if {[llength $figures] != 4 || ![string is double -strict [lindex $figures 3]]} {
      error "no power for [get_full_name $instance]"
    }
    set power [lindex $figures 3]
    add_power units $cell_unit($instance) $power
    add_power roots $cell_root($instance) $power
    set sum [expr {$sum + $power}]
  }
  if {$cells <= 0.0 || abs($sum - $cells) > 0.001 * $cells} {
    error [format "the cells sum to %.4f mW where the report's groups give %.4f mW" [expr {$sum * 1e3}] \
             [expr {$cells * 1e3}]]
  }
  return [dict create units $units roots $roots cells $cells]
}

# Prints the groups of both runs side by side, largest in idle first.
proc side_by_side {title key idle full} {
  set names [lsort -unique [concat [dict keys [dict get $idle $key]] [dict keys [dict get $full $key]]]]
  set rows {}
  foreach name $names {
    set idle_power 0.0
    set full_power 0.0
    if {[dict exists $idle $key $name]} {
      set idle_power [dict get $idle $key $name]
    }
    if {[dict exists $full $key $name]} {
      set full_power [dict get $full $key $name]
    }
    lappend rows [list $name $idle_power $full_power]
  }
  puts "\n$title"
  puts [format "%-62s %12s %15s" "" "idle (mW)" "full load (mW)"]
  foreach row [lsort -real -decreasing -index 1 $rows] {
    lassign $row name idle_power full_power
    puts [format "%-62s %12.4f %15.4f" $name [expr {$idle_power * 1e3}] [expr {$full_power * 1e3}]]
  }
  puts [format "%-62s %12.4f %15.4f" "standard cells" [expr {[dict get $idle cells] * 1e3}] \
          [expr {[dict get $full cells] * 1e3}]]
}

# RUNS
if {[catch {
  set idle [run_power idle $env(IDLE_VCD) 0]
  set full [run_power "full load" $env(FULL_LOAD_VCD) 1]
} message]} {
  puts "power: FAIL, $message"
  exit 1
}
side_by_side "by unit, with the clock tree of each root" units $idle $full
side_by_side "by clock root of the registers that each cell serves" roots $idle $full

# RESULT
set idle_cells [dict get $idle cells]
set full_cells [dict get $full cells]
set percent [expr {100.0 * $idle_cells / $full_cells}]
puts [format "\nstandard-cell power: idle %.3f mW, full load %.3f mW" [expr {$idle_cells * 1e3}] \
        [expr {$full_cells * 1e3}]]
puts [format "idle ratio: %.1f%% (limit %.1f%%)" $percent $env(POWER_MAX_PERCENT)]
if {$percent > $env(POWER_MAX_PERCENT)} {
  puts [format "power: FAIL, idle ratio %.1f%% is above %.1f%%" $percent $env(POWER_MAX_PERCENT)]
  exit 1
}
puts "power: pass"
exit 0
