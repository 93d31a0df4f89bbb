source [file join [file dirname [info script]] common.tcl]
source $::env(CLOCK_ROOTS)
read_db [results $::env(CLOCK_CHECK_STAGE).odb]
read_constraints
set_wire_estimates slow
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# A routed database is read with the slow corner's extraction, which is made as sign-off makes it. A placed one
# is estimated.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {$::env(CLOCK_CHECK_SPEF) == ""} {
    error "[results $::env(CLOCK_CHECK_STAGE).odb] is routed and no extraction is given"
  }
  read_spef $::env(CLOCK_CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

set failures {}
proc fail {text} {
  lappend ::failures $text
}

# CLOCK PATHS
# A sink's root is the first clock gate met on the way back from its clock pin,
# or the pad where there is none. Buffers and inverters are passed through.
# Anything else on the way is a fault of the tree.
array set root_of_net {}
proc root_of {net} {
  set path {}
  while {![info exists ::root_of_net($net)]} {
    lappend path $net
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == {}} {
      set ::root_of_net($net) "undriven [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      set ::root_of_net($net) pad
    } elseif {$master == $::env(ROOT_GATE_CELL)} {
      set ::root_of_net($net) [$inst getName]
    } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    } else {
      set ::root_of_net($net) "$master [$inst getName]"
    }
    break
  }
  foreach step $path {
    set ::root_of_net($step) $::root_of_net($net)
  }
  return $::root_of_net($net)
}

proc clock_net {pin} {
  return [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
}

proc on_clock {pin name} {
  foreach pin_clock [get_property $pin clocks] {
    if {[get_full_name $pin_clock] == $name} {
      return 1
    }
  }
  return 0
}

# Latency counts from the edge at the input of each clock's pad, so the board
# driver of the SDC and the bond pad wiring stay out of it.
foreach port [concat core_clk $::env(LINK_CLOCK_PORTS)] {
  set pad($port) [pad_of_port $block $port]
  set origin($port) [get_property [get_pins $pad($port)/pad] arrival_max_rise]
}
proc latency {pin port} {
  return [expr {[get_property $pin arrival_max_rise] - $::origin($port)}]
}

# SINKS
# Rising-edge flops, falling-edge flops and macro clock pins of each clock, each
# pin held to its own clock. A two-port macro is listed with both its clock pins.
set rising [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
set falling [all_registers -fall_clock core_clk -edge_triggered -clock_pins]
foreach port [concat core_clk $::env(LINK_CLOCK_PORTS)] {
  set sinks($port) {}
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set kind [expr {[[$inst getMaster] getType] == "BLOCK" ? "macro" : "flop"}]
  foreach port [array names sinks] {
    if {[on_clock $pin $port]} {
      if {$port == "core_clk" && $pin in $falling && $pin ni $rising} {
        set kind falling
      }
      lappend sinks($port) [list $pin $kind [root_of [clock_net $pin]]]
    }
  }
}

# Macro clock pins are added from the layout in case the timer lists them apart from registers.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] != "CLOCK" && ![string match *CLK [$mterm getName]]} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
    foreach port [array names sinks] {
      if {[llength $pin] == 0 || ![on_clock $pin $port]
          || [lsearch -exact -index 0 $sinks($port) $pin] >= 0} {
        continue
      }
      lappend sinks($port) [list $pin macro [root_of [$iterm getNet]]]
    }
  }
}

# SINKS PER ROOT
# Every root found must be a row of the table with the same root above it and
# the same counts, and every row must be found.
array set count {}
foreach port [array names sinks] {
  foreach sink $sinks($port) {
    lassign $sink pin kind root
    incr count($port,$root,$kind)
    lappend members($port,$root) $sink
  }
}
foreach row $clock_roots {
  lassign $row port root parent flops fallers macros pin_window sink_window
  set found($port,$root) 1
  foreach {kind expected} [list flop $flops falling $fallers macro $macros] {
    set got [expr {[info exists count($port,$root,$kind)] ? $count($port,$root,$kind) : 0}]
    if {$got != $expected} {
      fail "$port root $root has $got sinks of kind $kind, the table has $expected"
    }
  }
  if {$root != "pad"} {
    set gate [$block findInst $root]
    if {$gate == "NULL"} {
      fail "$port root $root is not in the layout"
      continue
    }
    set above [root_of [[$gate findITerm CLK] getNet]]
    if {$above != $parent} {
      fail "$port root $root hangs from $above, the table has $parent"
    }
  }
}
foreach key [array names members] {
  if {![info exists found($key)]} {
    lassign [split $key ,] port root
    fail "$port has [llength $members($key)] sinks behind $root, which the table does not list"
  }
}

# BRANCH WINDOWS
# The clock pin of each gate and the rising-edge sinks behind it, against the
# windows of the table.
foreach row $clock_roots {
  lassign $row port root parent flops fallers macros pin_window sink_window
  if {![info exists members($port,$root)]} {
    continue
  }
  set values {}
  foreach sink $members($port,$root) {
    lassign $sink pin kind
    if {$kind != "falling"} {
      lappend values [latency $pin $port]
    }
  }
  set values [lsort -real $values]
  set line [format "figure branch %s %s sinks %.3f to %.3f" $port $root [lindex $values 0] [lindex $values end]]
  if {$root != "pad"} {
    set gate_pin [latency [get_pins $root/CLK] $port]
    append line [format ", gate pin %.3f" $gate_pin]
    if {[llength $pin_window] == 2 && ($gate_pin < [lindex $pin_window 0] || $gate_pin > [lindex $pin_window 1])} {
      fail [format "%s gate pin of %s at %.3f ns, outside %.2f to %.2f" $port $root $gate_pin {*}$pin_window]
    }
  }
  puts $line
  if {[llength $sink_window] == 2 && ([lindex $values 0] < [lindex $sink_window 0]
      || [lindex $values end] > [lindex $sink_window 1])} {
    fail [format "%s sinks of %s at %.3f to %.3f ns, outside %.2f to %.2f" $port $root [lindex $values 0] \
      [lindex $values end] {*}$sink_window]
  }
}

# CORE_CLK INSERTION AND SKEW
# Over the rising-edge flops and the macro clock pins of every branch.
set latencies {}
set pins(flop) 0
set pins(macro) 0
foreach sink $sinks(core_clk) {
  lassign $sink pin kind root
  if {$kind == "falling"} {
    continue
  }
  incr pins($kind)
  lappend latencies [list [latency $pin core_clk] [get_full_name $pin]]
}
puts "core_clk sinks: $pins(flop) rising-edge flops, $pins(macro) macro clock pins, [llength $falling] falling-edge flops"
if {$pins(macro) != $::env(CLOCK_MACRO_PINS)} {
  fail "$pins(macro) macro clock pins on core_clk, $::env(CLOCK_MACRO_PINS) expected"
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "figure clock_insertion_ns %.3f at %s" $latest $latest_pin]
puts [format "figure clock_earliest_ns %.3f at %s" $earliest $earliest_pin]
puts [format "figure clock_skew_ns %.3f" $skew]
foreach entry [lrange $latencies 0 2] {
  puts [format "  early %.3f %s" {*}$entry]
}
foreach entry [lrange $latencies end-2 end] {
  puts [format "  late  %.3f %s" {*}$entry]
}
if {$latest > $::env(CLOCK_INSERTION_LIMIT)} {
  fail [format "insertion %.3f ns at %s is over %.2f ns" $latest $latest_pin $::env(CLOCK_INSERTION_LIMIT)]
}
if {$skew > $::env(CLOCK_SKEW_LIMIT)} {
  fail [format "skew %.3f ns between %s and %s is over %.2f ns" $skew $earliest_pin $latest_pin $::env(CLOCK_SKEW_LIMIT)]
}

# TRUNK
# Buffers from the core_clk pad to the root gates, which run in idle too.
set trunk 0
set pending [list [core_net_of_port $block core_clk]]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
      incr trunk
      lappend pending [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
    }
  }
}
puts "figure trunk_buffers $trunk"

# ALWAYS-ON BRANCH
# Buffers from the always-on gate down to its sinks and the gates below it,
# and the longest string of buffers that each drive one pin.
set always [$block findInst $::env(CLOCK_ALWAYS_ON_ROOT)]
if {$always == "NULL"} {
  fail "no always-on gate $::env(CLOCK_ALWAYS_ON_ROOT)"
} else {
  set buffers 0
  set longest 0
  set pending [list [list [[$always findITerm GCLK] getNet] 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] net string
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
        continue
      }
      incr buffers
      set out [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
      set next [expr {[llength [$out getITerms]] == 2 ? $string + 1 : 0}]
      set longest [expr {max($longest, $next)}]
      lappend pending [list $out $next]
    }
  }
  puts "figure always_on_buffers $buffers, longest single-fanout string $longest"
  if {$buffers > $::env(CLOCK_ALWAYS_ON_BUFFERS)} {
    fail "$buffers clock buffers on the always-on branch, at most $::env(CLOCK_ALWAYS_ON_BUFFERS)"
  }
  if {$longest > $::env(CLOCK_STRING_MAX)} {
    fail "a string of $longest single-fanout buffers on the always-on branch, at most $::env(CLOCK_STRING_MAX)"
  }
}

# DATA SOURCES
# The cell that drives a net through buffers, inverters and hold cells.
proc source_of {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == {} || ![regexp {^sg13g2_(buf_[0-9]+|inv_[0-9]+|dlygate4sd[0-9]_1)$} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# FALLING-EDGE DIVIDER
# Its rising-edge-equivalent insertion replaces the pad's delay for a falling
# edge by its delay for a rising one. The pad registers of the display outputs
# are the flops that drive the display pads.
set pad_core [get_pins $pad(core_clk)/p2c]
set pad_difference [expr {([get_property $pad_core arrival_max_fall] - [get_property [get_pins $pad(core_clk)/pad] arrival_max_fall])
                          - ([get_property $pad_core arrival_max_rise] - $origin(core_clk))}]
set outputs {}
foreach port [concat [get_ports disp_video*] [get_ports {disp_hsync disp_vsync disp_de}]] {
  set driver [source_of [core_net_of_port $block [get_full_name $port]]]
  if {$driver == {} || ![[$driver getMaster] isSequential]} {
    fail "no register drives [get_full_name $port]"
    continue
  }
  lappend outputs [latency [get_pins [$driver getName]/CLK] core_clk]
}
set outputs [lsort -real $outputs]
if {[llength $falling] != 1} {
  fail "[llength $falling] falling-edge flops on core_clk, 1 expected"
}
foreach pin $falling {
  set fall_latency [expr {[get_property $pin arrival_max_rise] - [get_property [get_pins $pad(core_clk)/pad] arrival_max_fall]}]
  set equivalent [expr {$fall_latency - $pad_difference}]
  puts [format "figure clock_falling_edge_ns %.3f at %s, rising-edge equivalent %.3f" $fall_latency [get_full_name $pin] $equivalent]
  if {$equivalent < [lindex $::env(CLOCK_BRANCH_WINDOW) 0] || $equivalent > [lindex $::env(CLOCK_BRANCH_WINDOW) 1]} {
    fail [format "divider at %.3f ns rising-edge equivalent, outside %.2f to %.2f" $equivalent {*}$::env(CLOCK_BRANCH_WINDOW)]
  }
  if {[llength $outputs] > 0} {
    set low [expr {[lindex $outputs 0] - $equivalent}]
    set high [expr {[lindex $outputs end] - $equivalent}]
    puts [format "figure display_registers_ns %.3f to %.3f over %d, %.3f to %.3f after the divider" [lindex $outputs 0] \
      [lindex $outputs end] [llength $outputs] $low $high]
    if {$low < [lindex $::env(CLOCK_DIVIDER_DIFFERENCE) 0] || $high > [lindex $::env(CLOCK_DIVIDER_DIFFERENCE) 1]} {
      fail [format "display registers %.3f to %.3f ns after the divider, outside %.3f to %.3f" $low $high \
        {*}$::env(CLOCK_DIVIDER_DIFFERENCE)]
    }
  }
}

# LINK CLOCKS
# The capture flops take their data from a link data pad. Every gated sink
# must lie within a margin of the range of the link's free-running sinks.
foreach port $::env(LINK_CLOCK_PORTS) {
  set gated {}
  set free {}
  set capture {}
  foreach sink $sinks($port) {
    lassign $sink pin kind root
    set value [latency $pin $port]
    if {[string match $::env(FRAME_GATE_PATTERN) $root]} {
      lappend gated $value
    } else {
      lappend free $value
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set data [$inst findITerm D]
    if {$data != "NULL" && [$data getNet] != "NULL"} {
      set source [source_of [$data getNet]]
      if {$source != {} && [string match PAD* [[$source getMaster] getType]]} {
        lappend capture $value
      }
    }
  }
  foreach name {gated free capture} {
    set $name [lsort -real [set $name]]
    if {[llength [set $name]] == 0} {
      fail "$port has no $name sinks"
    }
  }
  if {[llength $gated] == 0 || [llength $free] == 0 || [llength $capture] == 0} {
    continue
  }
  puts [format "figure link %s free %.3f to %.3f over %d, gated %.3f to %.3f over %d, capture %.3f to %.3f over %d" \
    $port [lindex $free 0] [lindex $free end] [llength $free] [lindex $gated 0] [lindex $gated end] [llength $gated] \
    [lindex $capture 0] [lindex $capture end] [llength $capture]]
  if {[llength $capture] != $::env(LINK_CAPTURE_FLOPS)} {
    fail "$port has [llength $capture] capture flops, $::env(LINK_CAPTURE_FLOPS) expected"
  }
  if {[lindex $capture end] > $::env(LINK_CAPTURE_MAX)} {
    fail [format "%s capture flops up to %.3f ns, over %.2f" $port [lindex $capture end] $::env(LINK_CAPTURE_MAX)]
  }
  if {[lindex $gated 0] < [lindex $free 0] - $::env(LINK_GATED_MARGIN)
      || [lindex $gated end] > [lindex $free end] + $::env(LINK_GATED_MARGIN)} {
    fail [format "%s gated sinks %.3f to %.3f ns, more than %.2f ns outside the free-running %.3f to %.3f" $port \
      [lindex $gated 0] [lindex $gated end] $::env(LINK_GATED_MARGIN) [lindex $free 0] [lindex $free end]]
  }
}

# VERDICT
foreach failure $failures {
  puts "CHECK FAILED: $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] clock tree checks failed"
}
puts [format "clock tree check passed: insertion %.3f ns (limit %.2f), skew %.3f ns (limit %.2f), %d roots" $latest \
  $::env(CLOCK_INSERTION_LIMIT) $skew $::env(CLOCK_SKEW_LIMIT) [llength $clock_roots]]
