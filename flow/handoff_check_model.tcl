set corner $::env(HANDOFF_CORNER)
set failed 0

proc check {name result detail} {
  puts [string trimright "check $name $result $detail"]
  if {$result != "met"} {
    set ::failed 1
  }
}

# TEST TOP
# The model stands as one instance in a top whose ports are those of the logic
# netlist. The standard cells are read for the board's driving cell.
read_liberty [lindex $::env(HANDOFF_LIB_FILES) 0]
read_liberty $::env(HANDOFF_MODEL)
set handle [open $::env(HANDOFF_NETLIST)]
set text [read $handle]
close $handle
set declarations {}
set connections {}
set names {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
  lappend names $name
}
set top [file join $::env(HANDOFF_WORK) model_top_$corner.v]
set handle [open $top w]
puts $handle "module handoff_top ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $::env(HANDOFF_TOP) u_die ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $top
link_design handoff_top

set missing {}
foreach port [get_ports *] {
  if {[llength [get_pins -quiet u_die/[get_full_name $port]]] == 0} {
    lappend missing [get_full_name $port]
  }
}
check model_pins_$corner [expr {[llength $missing] == 0 ? "met" : "missed"}] \
  "[llength [get_ports *]] ports, [llength $missing] without a model pin [lrange $missing 0 4]"

# CONSTRAINTS
# The functional constraints as delivered, board drivers and loads included.
read_sdc $::env(HANDOFF_FUNC_SDC)
set_propagated_clock [all_clocks]

# PORT TIMING
# The model must give the port slacks of the flat report within 50 ps. A model
# written with the slow corner loaded beside its own is off by a nanosecond or
# more at the fast corner.
set figures {}
set handle [open $::env(HANDOFF_FIGURES)]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] == "slack"} {
    dict set figures [lindex $line 1] [lindex $line 2]
  }
}
close $handle
set tolerance 0.05

proc worst_slack {side args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side {*}$args -group_path_count 1000 -endpoint_path_count 1] {
    if {$worst == "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst == ""} {
    return none
  }
  return [format %.3f [expr {[$worst slack] / 1e-9}]]
}

set classes [list \
  display_out [list -to [get_ports {disp_video[*] disp_hsync disp_vsync disp_de}]] \
  vlink_in [list -from [get_ports {vlink_data[*]}]] \
  slink_in [list -from [get_ports {slink_data[*]}]]]
foreach {class selection} $classes {
  foreach side {max min} check {setup hold} {
    set key ${class}_${check}_func_${corner}_ns
    set slack [worst_slack $side {*}$selection]
    if {![dict exists $figures $key] || $slack == "none"} {
      check $key missed "model $slack ns, flat report [expr {[dict exists $figures $key] ? [dict get $figures $key] : "none"}]"
      continue
    }
    set reported [dict get $figures $key]
    set result [expr {abs($slack - $reported) <= $tolerance ? "met" : "missed"}]
    check $key $result "$slack ns from the model, $reported ns in the flat report"
  }
}

# The flat bound on rst_n ignores clock latency, while the model's setup values
# on rst_n already subtract the clock tree. The two are shown, not compared.
set key reset_in_setup_func_${corner}_ns
puts "value $key [worst_slack max -from [get_ports rst_n]] ns from the model,\
  [expr {[dict exists $figures $key] ? [dict get $figures $key] : "none"}] ns in the flat report"

puts "model check $corner: [expr {$failed ? "FAIL" : "pass"}]"
exit $failed
