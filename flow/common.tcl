# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

# PADS
proc pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL"} {
    error "no port $port in the netlist"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      return [$inst getName]
    }
  }
  error "no pad drives or loads port $port"
}

proc core_net_of_port {block port} {
  set pad [$block findInst [pad_of_port $block $port]]
  foreach iterm [$pad getITerms] {
    if {[[$iterm getMTerm] getName] in {p2c c2p}} {
      return [$iterm getNet]
    }
  }
  error "pad of $port has no core pin"
}

# STAGES
proc results {name} {
  return [file join $::env(PNR_DIR) $name]
}

# CONSTRAINTS
# Object queries are wrapped while the SDC is read, so that a constraint
# whose objects match nothing stops the stage instead of passing as a warning.
proc read_constraints {} {
  set ::sdc_unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename $query ::sdc_plain_$query
    proc $query args [string map [list QUERY $query] {
      set found [uplevel 1 [list ::sdc_plain_QUERY {*}$args]]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::sdc_unmatched "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $::env(SDC_FILE)} message]
  foreach query $queries {
    rename $query {}
    rename ::sdc_plain_$query $query
  }
  if {$status} {
    error $message
  }
  foreach query $::sdc_unmatched {
    puts "SDC query matches nothing: $query"
  }
  if {[llength $::sdc_unmatched] > 0} {
    error "[llength $::sdc_unmatched] SDC queries match nothing"
  }
}

# WIRE ESTIMATES
# Estimates take the figures of flow/wire_rc.tcl, which flow/fit_wire_rc.py fits to a routed layout and its
# extraction as sign-off makes it. Estimates from a placement give signal nets the figures of their kind per
# micron of Steiner length and clock nets those of the layers they would take, so the layers there take the
# figures fitted over the clock nets alone; estimates from global routes take each layer's figures fitted over
# all nets. Vias take their resistance per cut. Capacitance is scaled to the corner as sign-off scales it,
# resistance is not. Without a scene the figures are those of the slow corner, at which placement times
# setup. A stage that estimates from global routes sets ::estimate_wires to routing before it loads.
source [file join [file dirname [info script]] wire_rc.tcl]
set estimate_wires placement

proc set_wire_estimates {corner {scene ""}} {
  set scale [dict get $::fitted_corner_scale $corner]
  set where [expr {$scene == "" ? {} : [list -corner $scene]}]
  set layers [expr {$::estimate_wires == "routing" ? $::fitted_layer_rc : $::fitted_clock_layer_rc}]
  foreach {layer resistance capacitance} [join $layers] {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$where
  }
  foreach {via resistance} [join $::fitted_via_rc] {
    set_layer_rc -via $via -resistance $resistance {*}$where
  }
  foreach {kind resistance capacitance} [join $::fitted_wire_rc] {
    set_wire_rc -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$where
  }
}

proc load_stage {name} {
  read_db [results $name.odb]
  read_constraints
  set_wire_estimates slow
}

proc save_stage {name} {
  write_db [results $name.odb]
  write_def [results $name.def]
}
