foreach name {POWER_LIBERTY POWER_NETLIST POWER_SPEF POWER_TOP POWER_SDC POWER_SCOPE IDLE_VCD GATED_ROOTS TOGGLE_ROWS} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "toggles: FAIL, $name is not set"
    exit 1
  }
}
foreach file [concat $env(POWER_LIBERTY) $env(POWER_NETLIST) $env(POWER_SPEF) $env(POWER_SDC) $env(IDLE_VCD)] {
  if {![file readable $file]} {
    puts "toggles: FAIL, cannot read $file"
    exit 1
  }
}
source [file join [file dirname [info script]] power_groups.tcl]

# Kind of a cell, from its name and Liberty cell: the tree builder names clock tree buffers clkbuf_*, and
# the router names hold cells hold*, and its repair buffers rebuffer*, load_slew*, fanout* and max_cap*.
proc kind_of {name reference} {
  if {[string match clkbuf_* $name]} {
    return "clock tree buffer"
  }
  if {[string match FILLER_* $name]} {
    return "filler or decap"
  }
  if {[regexp {^hold[0-9]} $name]} {
    return "hold cell"
  }
  if {[regexp {^(rebuffer|load_slew|fanout|max_cap)[0-9]} $name]} {
    return "repair buffer"
  }
  if {[string match sg13g2_slgcp* $reference]} {
    return "clock gate"
  }
  if {[regexp {^sg13g2_s?dfr} $reference]} {
    return "register"
  }
  if {[regexp {^sg13g2_dl} $reference]} {
    return "latch"
  }
  if {[regexp {^sg13g2_tie} $reference]} {
    return "tie cell"
  }
  return "logic"
}

proc add_to {table_name key power switching} {
  upvar $table_name table
  if {[dict exists $table $key]} {
    lassign [dict get $table $key] count old_power old_switching
    dict set table $key [list [expr {$count + 1}] [expr {$old_power + $power}] [expr {$old_switching + $switching}]]
  } else {
    dict set table $key [list 1 $power $switching]
  }
}

proc print_groups {title table} {
  set rows {}
  dict for {key figures} $table {
    lappend rows [concat $key $figures]
  }
  puts "\n$title"
  puts [format "%-18s %-52s %6s %10s %14s" kind "unit or clock root" cells "idle (uW)" "switching (uW)"]
  set total 0.0
  foreach row [lsort -real -decreasing -index 3 $rows] {
    lassign $row kind group count power switching
    puts [format "%-18s %-52s %6d %10.1f %14.1f" $kind $group $count [expr {$power * 1e6}] [expr {$switching * 1e6}]]
    set total [expr {$total + $power}]
  }
  puts [format "%-18s %-52s %6s %10.1f" total "" "" [expr {$total * 1e6}]]
}

# DESIGN AND ACTIVITY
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
  read_vcd -scope $env(POWER_SCOPE) $env(IDLE_VCD)
} message]} {
  puts "toggles: FAIL, $message"
  exit 1
}
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated 0
regexp -line {^vcd\s+(\d+)} $annotation -> annotated
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
if {$annotated == 0 || $unannotated > 0.01 * ($annotated + $unannotated)} {
  puts "toggles: FAIL, $env(IDLE_VCD) covers too few pins"
  exit 1
}
set period [get_property [get_clocks core_clk] period]

# CELLS
# Each cell counts with its output net, whose switching is part of the cell's power.
set outside [dict create]
set inside [dict create]
set registers [dict create]
set cells {}
set gated_cells {}
foreach instance [get_cells *] {
  set reference $cell_reference($instance)
  if {![standard_cell $reference]} {
    continue
  }
  set name [get_full_name $instance]
  set kind [kind_of $name $reference]
  lassign [sta::instance_power $instance [sta::cmd_scene]] internal switching leakage power
  set root $cell_root($instance)
  if {$kind eq "register"} {
    dict incr registers $root
  }
  set group $cell_unit($instance)
  if {$kind eq "clock tree buffer"} {
    set group $root
  }
  if {$root in $env(GATED_ROOTS)} {
    add_to inside [list $kind $group] $power $switching
    lappend gated_cells [list $instance $name $reference $kind $group $power $switching]
    continue
  }
  add_to outside [list $kind $group] $power $switching
  lappend cells [list $instance $name $reference $kind $group $power $switching]
}

print_groups "idle power outside the gated roots, by kind of cell and unit (clock tree buffers by root)" $outside
print_groups "idle power of the cells behind the gated roots" $inside

puts "\nregisters by clock root"
dict for {root count} $registers {
  puts [format "%-62s %6d" $root $count]
}

# Toggles a core cycle of a cell's busiest output, from the dump, with its net.
proc output_toggles {instance} {
  global period
  set best 0.0
  set net ""
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    set toggles [expr {[lindex [get_property $pin activity] 0] * $period * 1e-9}]
    if {$toggles >= $best} {
      set best $toggles
      set net [get_nets -quiet -of_objects $pin]
    }
  }
  return [list $best $net]
}

puts "\ncells with the highest idle power outside the gated roots"
puts [format "%-46s %-22s %-18s %-34s %8s %9s %9s" cell "Liberty cell" kind unit toggles "power" "switching"]
puts [format "%-46s %-22s %-18s %-34s %8s %9s %9s" "" "" "" "" "a cycle" "(uW)" "(uW)"]
foreach row [lrange [lsort -real -decreasing -index 5 $cells] 0 [expr {$env(TOGGLE_ROWS) - 1}]] {
  lassign $row instance name reference kind group power switching
  lassign [output_toggles $instance] toggles
  puts [format "%-46s %-22s %-18s %-34s %8.3f %9.2f %9.2f" $name $reference $kind $group $toggles \
          [expr {$power * 1e6}] [expr {$switching * 1e6}]]
}

# Logic behind a closed gate switches only where an ungated signal reaches it.
puts "\ncells with the highest idle power behind the gated roots"
puts [format "%-46s %-22s %-18s %-34s %8s %9s %9s" cell "Liberty cell" kind unit toggles "power" "switching"]
foreach row [lrange [lsort -real -decreasing -index 5 $gated_cells] 0 [expr {$env(TOGGLE_ROWS) / 4 - 1}]] {
  lassign $row instance name reference kind group power switching
  lassign [output_toggles $instance] toggles
  puts [format "%-46s %-22s %-18s %-34s %8.3f %9.2f %9.2f" $name $reference $kind $group $toggles \
          [expr {$power * 1e6}] [expr {$switching * 1e6}]]
}

puts "\nnets with the highest switching power outside the gated roots"
puts [format "%-52s %-46s %8s %6s %9s" net driver toggles loads "switching"]
puts [format "%-52s %-46s %8s %6s %9s" "" "" "a cycle" "" "(uW)"]
foreach row [lrange [lsort -real -decreasing -index 6 $cells] 0 [expr {$env(TOGGLE_ROWS) - 1}]] {
  lassign $row instance name reference kind group power switching
  lassign [output_toggles $instance] toggles net
  set net_name "(unconnected)"
  set loads 0
  if {$net ne ""} {
    set net_name [get_full_name $net]
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  }
  puts [format "%-52s %-46s %8.3f %6d %9.2f" $net_name $name $toggles $loads [expr {$switching * 1e6}]]
}
exit 0
