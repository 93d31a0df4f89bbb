foreach name {POWER_LIBERTY POWER_NETLIST POWER_SPEF POWER_TOP POWER_SDC POWER_SCOPE IDLE_VCD WORKLOAD_VCD POWER_MAX_PERCENT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "power: $name is not set"
    exit 1
  }
}
foreach file [concat $env(POWER_LIBERTY) $env(POWER_NETLIST) $env(POWER_SPEF) $env(POWER_SDC) $env(IDLE_VCD) $env(WORKLOAD_VCD)] {
  if {![file readable $file]} {
    puts "power: cannot read $file"
    exit 1
  }
}

# DESIGN
foreach library $env(POWER_LIBERTY) {
  read_liberty $library
}
read_verilog $env(POWER_NETLIST)
link_design $env(POWER_TOP)
read_sdc $env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $env(POWER_SPEF)

# Macros and pads are left out by their Liberty cells, as the power groups of the report do.
set excluded {RM_IHPSG13_* sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* bondpad_*}
proc standard_cell {instance} {
  global excluded
  set cell [get_name [get_lib_cells -of_objects $instance]]
  foreach pattern $excluded {
    if {[string match $pattern $cell]} {
      return 0
    }
  }
  return 1
}

# Unit of an instance: the first two levels of its flat name, such as u_core.u_vrx. Cells at the
# top level are split into the clock tree buffers of each root (named after the root's net by the
# tree builder, and counted under the instance that drives that net), the filler and decap cells,
# and the rest.
set tree_roots [dict create]
proc tree_root {net} {
  global tree_roots
  if {![dict exists $tree_roots $net]} {
    set root "unknown driver"
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net]] {
      if {[get_property $pin direction] eq "output"} {
        set root [get_name [get_cells -of_objects $pin]]
      }
    }
    dict set tree_roots $net $root
  }
  return [dict get $tree_roots $net]
}
proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  if {[regexp {^clkbuf_.*?_(_[0-9]+_)$} $name -> net]} {
    return "top level, tree of [tree_root $net]"
  }
  if {[string match FILLER_* $name]} {
    return "top level, fillers"
  }
  return "top level, other"
}

# Reads one run's activity and returns the sum of the standard-cell groups with a table by unit.
proc run_power {label vcd} {
  global env
  read_vcd -scope $env(POWER_SCOPE) $vcd
  puts "\n$label: [file tail $vcd]"

  # A dump whose names miss the netlist leaves the default activity in place, so coverage is checked.
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set annotated 0
  set unannotated 0
  regexp -line {^vcd\s+(\d+)} $annotation -> annotated
  regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
  puts "pins with activity from the dump: $annotated, without: $unannotated"
  if {$annotated == 0 || $unannotated > 0.01 * ($annotated + $unannotated)} {
    puts "power: FAIL, $vcd covers too few pins under the scope $env(POWER_SCOPE)"
    exit 1
  }
  report_power

  # Groups are total, sequential, combinational, clock, macro and pad, each as internal, switching,
  # leakage and total.
  set groups [sta::design_power [sta::cmd_scene]]
  set cells [expr {[lindex $groups 7] + [lindex $groups 11] + [lindex $groups 15]}]

  set units [dict create]
  foreach instance [get_cells *] {
    if {![standard_cell $instance]} {
      continue
    }
    set power [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]
    set unit [unit_of [get_name $instance]]
    if {![dict exists $units $unit]} {
      dict set units $unit 0.0
    }
    dict set units $unit [expr {[dict get $units $unit] + $power}]
  }
  set table {}
  dict for {unit power} $units {
    lappend table [list $unit $power]
  }
  set table [lsort -real -decreasing -index 1 $table]
  puts [format "%-58s %12s %8s" unit "power (mW)" share]
  foreach row $table {
    puts [format "%-58s %12.4f %7.1f%%" [lindex $row 0] [expr {[lindex $row 1] * 1e3}] \
            [expr {100.0 * [lindex $row 1] / $cells}]]
  }
  puts [format "%-58s %12.4f" "standard cells" [expr {$cells * 1e3}]]
  return $cells
}

# RUNS
set idle [run_power idle $env(IDLE_VCD)]
set workload [run_power workload $env(WORKLOAD_VCD)]
if {$workload <= 0.0} {
  puts "power: no workload power was computed"
  exit 1
}

# RESULT
set percent [expr {100.0 * $idle / $workload}]
puts [format "\nstandard-cell power: idle %.3f mW, workload %.3f mW" [expr {$idle * 1e3}] [expr {$workload * 1e3}]]
puts [format "idle ratio: %.1f%% (limit %.1f%%)" $percent $env(POWER_MAX_PERCENT)]
if {$percent > $env(POWER_MAX_PERCENT)} {
  puts [format "power: FAIL, idle ratio %.1f%% is above %.1f%%" $percent $env(POWER_MAX_PERCENT)]
  exit 1
}
puts "power: pass"
exit 0
