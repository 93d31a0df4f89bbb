set corner $::env(HANDOFF_CORNER)
set failed 0

proc check {name result detail} {
  puts [string trimright "check $name $result $detail"]
  if {$result != "met"} {
    set ::failed 1
  }
}

# VIEWS
# The physical netlist is read, because the SPEF names the pins of the bond
# pads on the port nets. Bond pads, corners and pad fillers have no Liberty
# and become black boxes, and supply pins are Liberty pg pins, which the
# netlist reader reports as missing ports. Both warnings are left out.
suppress_msg 198 201
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

set modes {func shift}
set_mode func
read_sdc -mode func $::env(HANDOFF_FUNC_SDC)
read_sdc -mode shift $::env(HANDOFF_SHIFT_SDC)
foreach mode $modes {
  define_scene $mode -mode $mode -liberty $::env(HANDOFF_LIB_FILES)
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
read_spef $::env(HANDOFF_SPEF)

# ANNOTATION
# A driver without parasitics passes only where nothing is loaded, or on a port net that joins the port to its pad
# and bond pad alone. Such a net has no wire, and the pad's Liberty holds its pin's metal.
proc pad_port_net {net} {
  if {[llength [get_ports -quiet -of_objects $net]] == 0} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match sg13g2_IOPad* $master] && ![string match bondpad_* $master]} {
      return 0
    }
  }
  return 1
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set drivers 0
set port_drivers 0
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name == "" || [string match Found* $name]} {
    continue
  }
  incr drivers
  set pin [get_pins -quiet $name]
  if {[llength $pin] > 0} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
  } else {
    lappend loaded $name
    continue
  }
  if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    if {[pad_port_net $net]} {
      incr port_drivers
    } else {
      lappend loaded $name
    }
  }
}
check spef_annotation_$corner [expr {[llength $loaded] == 0 ? "met" : "missed"}] \
  "$drivers drivers without parasitics, $port_drivers of them on pad port nets, [llength $loaded] others loaded [lrange $loaded 0 4]"

# FLAT TIMING
# The views must give the worst slacks of the flat timing report of the same layout, which the router's own
# timer wrote from its database with the same SPEF. The two timers differ in the clock reconvergence credit of a
# path whose launch and capture take opposite edges of one clock. The worst setup path at the typical and fast
# corners is such a path, the recovery check of the disp_clk divider, and there they differ by 33 and 21 ps.
set figures {}
set handle [open $::env(HANDOFF_FIGURES)]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] == "slack"} {
    dict set figures [lindex $line 1] [lindex $line 2]
  }
}
close $handle
set tolerance 0.05
foreach mode $modes {
  foreach side {max min} check {setup hold} {
    set key ${check}_wns_${mode}_${corner}_ns
    if {![dict exists $figures $key]} {
      check $key missed "no figure in $::env(HANDOFF_FIGURES)"
      continue
    }
    set slack [format %.3f [sta::worst_slack -$side -scene $mode]]
    set reported [dict get $figures $key]
    set result [expr {abs($slack - $reported) <= $tolerance ? "met" : "missed"}]
    check $key $result "$slack ns from the views, $reported ns in the flat report"
  }
}

puts "flat check $corner: [expr {$failed ? "FAIL" : "pass"}]"
exit $failed
