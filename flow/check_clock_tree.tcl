source [file join [file dirname [info script]] common.tcl]
read_db [results $::env(CLOCK_CHECK_STAGE).odb]
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# A routed database is extracted, a placed one estimated.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef [results $::env(CLOCK_CHECK_STAGE)_check.spef]
  read_spef [results $::env(CLOCK_CHECK_STAGE)_check.spef]
} else {
  estimate_parasitics -placement
}

# SINKS OF CORE_CLK
# Latency counts from the edge at the input of the core_clk pad, so the board
# driver of the SDC and the bond pad wiring stay out of it. The divider flop of
# disp_clk is triggered by the falling edge.
set pad_input [get_pins [pad_of_port $block core_clk]/pad]
set rise_origin [get_property $pad_input arrival_max_rise]
set fall_origin [get_property $pad_input arrival_max_fall]
puts [format "core_clk edges at the pad input: rise %.3f ns, fall %.3f ns" $rise_origin $fall_origin]
set rising [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
set falling [all_registers -fall_clock core_clk -edge_triggered -clock_pins]
proc on_core_clk {pin} {
  foreach pin_clock [get_property $pin clocks] {
    if {[get_full_name $pin_clock] == "core_clk"} {
      return 1
    }
  }
  return 0
}

# A two-port macro is listed with both its clock pins, so each pin is held to
# its own clock.
set flops {}
set macros {}
set macro_names {}
foreach pin $rising {
  if {![on_core_clk $pin]} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] getType] == "BLOCK"} {
    lappend macros $pin
    lappend macro_names [get_full_name $pin]
  } else {
    lappend flops $pin
  }
}

# Macro clock pins are added from the layout in case the timer lists them apart from registers.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] != "CLOCK" && ![string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 || ![on_core_clk $pin] || $name in $macro_names} {
      continue
    }
    lappend macros $pin
    lappend macro_names $name
  }
}

proc latency {pin offset} {
  return [expr {[get_property $pin arrival_max_rise] - $offset}]
}

set failures {}
set sinks [concat $flops $macros]
puts "core_clk sinks: [llength $flops] rising-edge flops, [llength $macros] macro clock pins, [llength $falling] falling-edge flops"
if {[llength $flops] == 0} {
  lappend failures "no rising-edge flop on core_clk"
}
if {[llength $macros] != $::env(CLOCK_MACRO_PINS)} {
  lappend failures "[llength $macros] macro clock pins on core_clk, $::env(CLOCK_MACRO_PINS) expected"
}

# INSERTION AND SKEW
set latencies {}
foreach pin $sinks {
  lappend latencies [list [latency $pin $rise_origin] [get_full_name $pin]]
}
set latencies [lsort -real -index 0 $latencies]
if {[llength $latencies] > 0} {
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "figure clock_insertion_ns %.3f at %s" $latest $latest_pin]
  puts [format "figure clock_earliest_ns %.3f at %s" $earliest $earliest_pin]
  puts [format "figure clock_skew_ns %.3f" $skew]
  foreach {name group} [list flops $flops macros $macros] {
    set values {}
    foreach pin $group {
      lappend values [latency $pin $rise_origin]
    }
    if {[llength $values] > 0} {
      set values [lsort -real $values]
      puts [format "figure clock_%s_ns min %.3f max %.3f over %d pins" $name [lindex $values 0] [lindex $values end] \
        [llength $values]]
    }
  }
  foreach entry [lrange $latencies 0 2] {
    puts [format "  early %.3f %s" {*}$entry]
  }
  foreach entry [lrange $latencies end-2 end] {
    puts [format "  late  %.3f %s" {*}$entry]
  }
  if {$latest > $::env(CLOCK_INSERTION_LIMIT)} {
    lappend failures [format "insertion %.3f ns at %s is over %.2f ns" $latest $latest_pin $::env(CLOCK_INSERTION_LIMIT)]
  }
  if {$skew > $::env(CLOCK_SKEW_LIMIT)} {
    lappend failures [format "skew %.3f ns between %s and %s is over %.2f ns" $skew $earliest_pin $latest_pin \
      $::env(CLOCK_SKEW_LIMIT)]
  }
}

# FALLING-EDGE DIVIDER
# Reported apart, because the pad passes a falling edge later than a rising one.
foreach pin $falling {
  puts [format "figure clock_falling_edge_ns %.3f at %s" [latency $pin $fall_origin] [get_full_name $pin]]
}

# VERDICT
foreach failure $failures {
  puts "CHECK FAILED: $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] clock tree checks failed"
}
puts [format "clock tree check passed: insertion %.3f ns (limit %.2f), skew %.3f ns (limit %.2f)" $latest \
  $::env(CLOCK_INSERTION_LIMIT) $skew $::env(CLOCK_SKEW_LIMIT)]
