# Macros and pads are left out by their Liberty cells, as the power groups of the report do.
set excluded {RM_IHPSG13_* sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* bondpad_*}
set sequential {^(sg13g2_(s?dfr|dll|dlh|s?lgcp)|RM_IHPSG13_|sg13g2_IOPad)}
set clock_pins {CLK GATE GATE_N A_CLK B_CLK}

proc standard_cell {reference} {
  global excluded
  foreach pattern $excluded {
    if {[string match $pattern $reference]} {
      return 0
    }
  }
  return 1
}

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

# CLOCK ROOTS
# The root of a clock pin is the first cell behind it, back through buffers and inverters, that is neither:
# a clock pad, a clock gate or the divider flop.
set pin_roots [dict create]
proc clock_root {pin} {
  global pin_roots
  if {[dict exists $pin_roots $pin]} {
    return [dict get $pin_roots $pin]
  }
  set driver [driver_of $pin]
  if {$driver eq ""} {
    set root none
  } elseif {[regexp {^sg13g2_(buf|inv)_} [get_property $driver ref_name]]} {
    set root [clock_root [get_pins -of_objects $driver -filter "direction == input"]]
  } else {
    set root [get_full_name $driver]
  }
  dict set pin_roots $pin $root
  return $root
}

# UNITS
# The unit of a cell is the first two levels of its flat name, such as u_core.u_vrx. Synthesis and the
# router name most logic and repair cells at the top level. Each of these takes the unit and clock root of
# the nearest register, latch, clock gate, macro or pad that it feeds, found breadth first back from all of
# them at once. Clock tree buffers are named after the net of their root by the tree builder, and form a unit
# of their own for each root.
proc unit_of_name {name} {
  set parts [split $name .]
  if {[llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return ""
}

proc group_cells {} {
  global sequential clock_pins cell_unit cell_root cell_reference
  set queue {}
  foreach instance [get_cells *] {
    set name [get_full_name $instance]
    set reference [get_property $instance ref_name]
    set cell_reference($instance) $reference
    set unit [unit_of_name $name]
    if {[string match sg13g2_IOPad* $reference]} {
      set unit "pad ring"
    }
    if {[regexp {^clkbuf_} $name]} {
      set root [clock_root [get_pins -of_objects $instance -filter "direction == input"]]
      set cell_unit($instance) "top level, tree of $root"
      set cell_root($instance) $root
      continue
    }
    if {[string match FILLER_* $name]} {
      set cell_unit($instance) "top level, fillers"
      set cell_root($instance) none
      continue
    }
    if {$unit ne ""} {
      set cell_unit($instance) $unit
    }
    if {![regexp $sequential $reference]} {
      continue
    }

    # Registers, latches, gates, macros and pads start the search. A macro's port A pins take the root
    # of A_CLK and its port B pins that of B_CLK.
    if {$unit eq ""} {
      set cell_unit($instance) "top level, other"
    }
    set roots [dict create]
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      set pin_name [get_property $pin lib_pin_name]
      if {$pin_name in $clock_pins} {
        dict set roots $pin_name [clock_root $pin]
      }
    }
    set own_root none
    foreach pin_name {CLK GATE GATE_N A_CLK} {
      if {[dict exists $roots $pin_name]} {
        set own_root [dict get $roots $pin_name]
        break
      }
    }
    set cell_root($instance) $own_root
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      set pin_name [get_property $pin lib_pin_name]
      if {$pin_name in $clock_pins} {
        continue
      }
      set root $own_root
      if {[string match B_* $pin_name] && [dict exists $roots B_CLK]} {
        set root [dict get $roots B_CLK]
      }
      lappend queue [list $pin $cell_unit($instance) $root]
    }
  }

  # BREADTH FIRST
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] pin unit root
    set driver [driver_of $pin]
    if {$driver eq "" || [info exists cell_root($driver)]} {
      continue
    }
    set cell_root($driver) $root
    if {![info exists cell_unit($driver)]} {
      set cell_unit($driver) $unit
    }
    foreach input [get_pins -of_objects $driver -filter "direction == input"] {
      lappend queue [list $input $cell_unit($driver) $root]
    }
  }

  # Cells that feed nothing of the above, such as tie cells of unused inputs and the antenna diode.
  foreach instance [get_cells *] {
    if {![info exists cell_unit($instance)]} {
      set cell_unit($instance) "top level, other"
    }
    if {![info exists cell_root($instance)]} {
      set cell_root($instance) none
    }
  }
}
