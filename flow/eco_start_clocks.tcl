source [file join [file dirname [info script]] common.tcl]
read_db $::env(ECO_START).odb
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The start is read with its slow corner's extraction, made as sign-off makes it, without the metal fill.
read_spef $::env(ECO_START).extracted/slow.spef

# CLOCK ARRIVALS
# The slow arrival of the rising edge at every pin of every clock net, one pin a line, from the input of its
# clock's pad as the clock tree check counts it.
foreach port [concat core_clk $::env(LINK_CLOCK_PORTS)] {
  set origin($port) [get_property [get_pins [pad_of_port $block $port]/pad] arrival_max_rise]
}
set out [open $::env(ECO_START_CLOCKS) w]
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] == 1} {
      set arrival [get_property $pin arrival_max_rise]
      set clock [get_full_name [lindex [get_property $pin clocks] 0]]
      if {$arrival != "" && [info exists origin($clock)]} {
        puts $out [format "%s %s %.4f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
          [expr {$arrival - $origin($clock)}]]
      }
    }
  }
}
close $out
