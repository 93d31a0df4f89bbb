# DELAY CELLS
# For each delay cell of a routed layout, and each buffer that hold repair put in (by its name), at one corner with that corner's Liberty and extraction alone, and in
# both modes: the worst hold path through its output, the path's slack, the cell's own delay, where the path
# starts and ends, and its clocks. Slacks and delays are in ns. Taking the cell out would take about its delay
# off the path, so a cell whose path keeps more slack than its delay at every corner and mode is needed by no
# hold check there. The lines are read by scripts/delay_cells.py.
set corner $::env(TRACE_CORNER)
foreach lib $::env(TRACE_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TRACE_LAYOUT).odb
set_mode func
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach mode {func shift} {
  define_scene $mode -mode $mode -liberty $::env(TRACE_LIB_FILES)
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
read_spef $::env(TRACE_SPEF)
set time_unit [sta::unit_scale time]

proc ns {value} {
  return [format %.4f [expr {$value / $::time_unit}]]
}

proc pin_label {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return "port:[get_full_name $pin]"
  }
  set inst [$pin instance]
  return "[get_name [$inst liberty_cell]]:[get_full_name $pin]"
}

set out [open $::env(TRACE_OUT) w]
set cells 0
foreach inst [get_cells -hierarchical *] {
  # Bond pads, corners and pad fillers have no Liberty view.
  if {[$inst liberty_cell] == "NULL"} {
    continue
  }
  set master [get_name [$inst liberty_cell]]
  if {![string match $::env(TRACE_CELL_PATTERN) $master]
      && !([string match $::env(TRACE_NAME_PATTERN) [get_name $inst]] && [string match sg13g2_buf_* $master])} {
    continue
  }
  incr cells
  set name [get_full_name $inst]
  set output [get_pins $name/X]
  if {[llength $output] == 0} {
    error "$name ($master) has no output X"
  }
  set input [get_pins $name/A]
  # The cell's delay is the larger of its rising and falling early delays, so that a cell counts as not
  # needed only where its path keeps more slack than either.
  set edge [get_timing_edges -from $input -to $output]
  if {[llength $edge] != 1} {
    error "$name has [llength $edge] timing arcs from A to X"
  }
  set delay [format %.4f [expr {max([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]]
  foreach mode {func shift} {
    set ends [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1 \
                -scenes $mode]
    if {[llength $ends] == 0} {
      puts $out [join [list cell $corner $mode $name $master none $delay] "\t"]
      continue
    }
    set end [lindex $ends 0]
    set pins [[$end path] pins]
    set launch [$end source_clk]
    set capture [$end target_clk]
    set launch_clock [expr {$launch == "NULL" ? "none" : [get_name $launch]}]
    set capture_clock [expr {$capture == "NULL" ? "none" : [get_name $capture]}]
    puts $out [join [list cell $corner $mode $name $master [ns [$end slack]] $delay \
      [pin_label [lindex $pins 0]] [pin_label [$end pin]] $launch_clock $capture_clock] "\t"]
  }
}
puts $out "end $corner $cells"
close $out
puts "delay cells traced at $corner: $cells"
