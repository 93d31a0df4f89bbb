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

proc load_stage {name} {
  read_db [results $name.odb]
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {name} {
  write_db [results $name.odb]
  write_def [results $name.def]
}
