foreach name {POWER_LIBERTY POWER_NETLIST POWER_TOP POWER_SDC POWER_SCOPE IDLE_VCD ISOLATION_CELLS ISOLATION_COUNT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "isolation: $name is not set"
    exit 1
  }
}
foreach file [concat $env(POWER_LIBERTY) $env(POWER_NETLIST) $env(POWER_SDC) $env(IDLE_VCD)] {
  if {![file readable $file]} {
    puts "isolation: cannot read $file"
    exit 1
  }
}

# DESIGN AND IDLE ACTIVITY
foreach library $env(POWER_LIBERTY) {
  read_liberty $library
}
read_verilog $env(POWER_NETLIST)
link_design $env(POWER_TOP)
read_sdc $env(POWER_SDC)
read_vcd -scope $env(POWER_SCOPE) $env(IDLE_VCD)

# ISOLATION GATES
# Each gate's output must not toggle in idle. The inputs of each wrapper must toggle somewhere, or the dump
# shows nothing that the gates hold back and the check proves nothing.
set cells [get_cells $env(ISOLATION_CELLS)]
puts "isolation gates in the netlist: [llength $cells]"
if {[llength $cells] != $env(ISOLATION_COUNT)} {
  puts "isolation: FAIL, [llength $cells] isolation gates, $env(ISOLATION_COUNT) expected"
  exit 1
}
set failures 0
array set moving {}
array set leaking {}
foreach cell $cells {
  set name [get_full_name $cell]
  set wrapper [join [lrange [split $name .] 0 end-2] .]
  if {![info exists moving($wrapper)]} {
    set moving($wrapper) 0
    set leaking($wrapper) 0
  }
  foreach pin {A X} {
    lassign [get_property [get_pins $name/$pin] activity] density duty origin
    if {$origin ne "vcd"} {
      puts "isolation: FAIL, $name/$pin has no activity from the dump ($origin)"
      incr failures
    } elseif {$pin eq "X" && $density > 0.0} {
      puts [format "isolation: %s/X toggles in idle, %.3e transitions a second" $name $density]
      incr leaking($wrapper)
      incr failures
    } elseif {$pin eq "A" && $density > 0.0} {
      incr moving($wrapper)
    }
  }
}
foreach wrapper [lsort [array names moving]] {
  puts "$wrapper: $moving($wrapper) inputs and $leaking($wrapper) outputs toggle in idle"
  if {$moving($wrapper) == 0} {
    puts "isolation: FAIL, no input of $wrapper toggles in idle"
    incr failures
  }
}
if {$failures > 0} {
  puts "isolation: FAIL, $failures faults"
  exit 1
}
puts "isolation: pass"
exit 0
