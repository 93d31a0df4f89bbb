set corner $::env(TIMING_CORNER)
set out [file join $::env(TIMING_DIR) $corner]
file mkdir $out

# LIBRARIES AND LAYOUT
# Only this corner's Liberty is read, pads and SRAMs included.
foreach lib $::env(TIMING_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TIMING_LAYOUT).odb
set time_unit [sta::unit_scale time]

# CONSTRAINTS
# Object queries are wrapped while each SDC is read, so that a constraint
# whose objects match nothing stops the report instead of passing as a warning.
proc read_mode {mode file} {
  set ::unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename $query ::plain_$query
    proc $query args [string map [list QUERY $query] {
      set found [uplevel 1 [list ::plain_QUERY {*}$args]]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc -mode $mode $file} message]
  foreach query $queries {
    rename $query {}
    rename ::plain_$query $query
  }
  if {$status} {
    error $message
  }
  foreach query $::unmatched {
    puts "SDC query matches nothing in $mode: $query"
  }
  if {[llength $::unmatched] > 0} {
    error "[llength $::unmatched] queries of $file match nothing"
  }
}

# MODES
# Naming the first mode drops what the default mode holds, so func is named
# before anything is read into it.
set modes {func shift}
set_mode func
read_mode func $::env(SDC_FILE)
read_mode shift $::env(SHIFT_SDC_FILE)
foreach mode $modes {
  define_scene $mode -mode $mode -liberty $::env(TIMING_LIB_FILES)
  set_mode $mode
  set_propagated_clock [all_clocks]
  write_sdc -mode $mode [file join $out constraints_$mode.sdc]
}
set_mode func

# PARASITICS
# The SPEF is read after both SDCs, because a load set after it is timed
# wrongly until the SPEF is read again.
read_spef $::env(TIMING_SPEF)
report_parasitic_annotation -report_unannotated > [file join $out annotation.rpt]

# FIGURES
# Each line is a kind, a name, a value and an optional detail. Kinds: slack
# (must not be negative), total (negative slack summed), value, check (met or
# missed) and missing (a path that should exist and was not found).
set figures [open [file join $out figures.txt] w]
set section_lines 0

proc begin_section {name} {
  puts $::figures "section $name"
  set ::section_lines 0
}

proc end_section {name} {
  puts $::figures "end $name $::section_lines"
  flush $::figures
}

proc figure {kind name value {detail ""}} {
  set line [string trimright "$kind $name $value $detail"]
  puts $::figures $line
  puts "figure $line"
  incr ::section_lines
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds / $::time_unit}]]
}

proc must_match {what objects} {
  if {[llength $objects] == 0} {
    error "the query for $what matches nothing"
  }
  return $objects
}

proc worst_path {mode side args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -scenes $mode {*}$args] {
    if {$worst == "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# The worst path of the class goes to the class report in full.
proc path_class {name mode side args} {
  set check [expr {$side == "max" ? "setup" : "hold"}]
  set key ${name}_${check}_${mode}_$::corner
  set path_end [worst_path $mode $side {*}$args]
  if {$path_end == ""} {
    figure missing ${key}_ns none "no constrained path"
    return ""
  }
  set bound [expr {[$path_end is_path_delay] ? "bound" : "check"}]
  figure slack ${key}_ns [ns [$path_end slack]] \
    "$bound [get_full_name [$path_end startpoint]] -> [get_full_name [$path_end pin]]"
  set report [file join $::out classes_$check.rpt]
  set handle [open $report a]
  puts $handle "CLASS $name, mode $mode, $check"
  close $handle
  report_checks -path_delay $side -scenes $mode {*}$args -path_group [$path_end path_group_name] \
    -group_path_count 1 -endpoint_path_count 1 -digits 3 -fields {cap slew fanout} >> $report
  return $path_end
}

# ANNOTATION
# Drivers without parasitics are allowed only where nothing is loaded (unused SRAM outputs and spare tie cells),
# and on port nets that have no wire, where the port sits on its pad's own pin and the pad's Liberty holds the
# pin's metal.
proc pad_port_net {net} {
  set db_net [[ord::get_db_block] findNet [get_full_name $net]]
  if {$db_net == "NULL" || [$db_net getWire] != "NULL" || [llength [$db_net getBTerms]] == 0} {
    return 0
  }
  foreach iterm [$db_net getITerms] {
    if {![regexp {^(PAD|COVER)} [[[$iterm getInst] getMaster] getType]]} {
      return 0
    }
  }
  return 1
}

begin_section annotation
set handle [open [file join $out annotation.rpt]]
set unannotated {}
set port_drivers 0
set drivers 0
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if {$name == "" || [string match Found* $name]} {
    continue
  }
  incr drivers
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} {
    continue
  }
  if {[pad_port_net $net]} {
    incr port_drivers
  } else {
    lappend unannotated $name
  }
}
close $handle
figure value unannotated_drivers_$corner $drivers
figure value pad_port_drivers_$corner $port_drivers
figure check annotation_$corner [expr {[llength $unannotated] == 0 ? "met" : "missed"}] \
  "[llength $unannotated] loaded nets without parasitics [lrange $unannotated 0 4]"
end_section annotation

# SETUP AND HOLD BY MODE
begin_section wns
foreach mode $modes {
  foreach side {max min} check {setup hold} {
    set worst [sta::worst_slack -$side -scene $mode]
    set total [sta::total_negative_slack -$side -scene $mode]
    if {abs($worst) > 1e20} {
      figure missing ${check}_wns_${mode}_${corner}_ns none "no constrained endpoint"
      continue
    }
    figure slack ${check}_wns_${mode}_${corner}_ns [format %.3f $worst]
    figure total ${check}_tns_${mode}_${corner}_ns [format %.3f $total]
    set ends {}
    foreach path_end [find_timing_paths -path_delay $side -scenes $mode -group_path_count $::env(TIMING_ENDPOINTS) \
        -endpoint_path_count 1] {
      lappend ends [list [$path_end slack] [get_full_name [$path_end pin]] [get_full_name [$path_end startpoint]]]
    }
    set handle [open [file join $out endpoints_${check}_$mode.txt] w]
    foreach end [lrange [lsort -real -index 0 $ends] 0 [expr {$::env(TIMING_ENDPOINTS) - 1}]] {
      puts $handle [format "%.4f %s %s" [expr {[lindex $end 0] / $time_unit}] [lindex $end 1] [lindex $end 2]]
    }
    close $handle
    set roles {}
    foreach path_end [find_timing_paths -path_delay $side -scenes $mode -group_path_count 10000000 -endpoint_path_count 1] {
      set role [string map {" " _} [$path_end check_role]]
      if {![dict exists $roles $role] || [$path_end slack] < [lindex [dict get $roles $role] 0]} {
        dict set roles $role [list [$path_end slack] [get_full_name [$path_end pin]]]
      }
    }
    set handle [open [file join $out roles_${check}_$mode.txt] w]
    dict for {role worst_end} $roles {
      puts $handle [format "%s %.4f %s" $role [expr {[lindex $worst_end 0] / $time_unit}] [lindex $worst_end 1]]
    }
    close $handle
    report_checks -path_delay $side -scenes $mode -group_path_count 3 -digits 3 -fields {cap slew fanout} \
      > [file join $out ${check}_$mode.rpt]
  }
}
end_section wns

# PATH CLASSES
set window_macros [must_match "window macros" [get_cells -filter "ref_name == $::env(WINDOW_MACRO)" u_core.u_window.*]]
set vbuf_macros [must_match "video buffer macros" [get_cells -filter "ref_name == $::env(BUFFER_MACRO)" u_core.u_vbuf.*]]
set sbuf_macros [must_match "symbology buffer macros" [get_cells -filter "ref_name == $::env(BUFFER_MACRO)" u_core.u_sbuf.*]]
set fetch_registers [must_match "fetch unit registers" [get_cells -filter "is_sequential == 1" u_core.u_fetch.*]]
set display_ports [must_match "display outputs" [get_ports {disp_video[*] disp_hsync disp_vsync disp_de}]]
set vlink_ports [must_match "video link inputs" [get_ports {vlink_data[*]}]]
set slink_ports [must_match "symbology link inputs" [get_ports {slink_data[*]}]]
set reset_port [must_match "reset input" [get_ports rst_n]]

proc outputs_of {cells} {
  return [must_match "outputs of [get_full_name [lindex $cells 0]]" [get_pins -of_objects $cells -filter "direction == output"]]
}

proc mode_clock {mode name} {
  set_mode $mode
  set clock [must_match "clock $name in $mode" [get_clocks $name]]
  set_mode func
  return $clock
}

# Registers of one clock, macros left out, since their reads are classes of their own.
proc clock_registers {mode clock} {
  set_mode $mode
  set registers {}
  foreach cell [all_registers -cells -clock $clock -edge_triggered] {
    if {[get_property $cell ref_name] ni [list $::env(WINDOW_MACRO) $::env(BUFFER_MACRO)]} {
      lappend registers $cell
    }
  }
  set_mode func
  return $registers
}

begin_section classes
foreach mode $modes {
  foreach side {max min} {
    path_class window_read $mode $side -from [outputs_of $window_macros] -to $fetch_registers
    path_class vbuf_read $mode $side -from [outputs_of $vbuf_macros]
    path_class sbuf_read $mode $side -from [outputs_of $sbuf_macros]
    path_class display_out $mode $side -to $display_ports
    path_class vlink_in $mode $side -from $vlink_ports
    path_class slink_in $mode $side -from $slink_ports
  }
  # disp_clk is generated on its output pad and clocks no register.
  foreach clock {core_clk vlink_clk slink_clk disp_clk} {
    set registers [clock_registers $mode $clock]
    figure value registers_${clock}_${mode}_$corner [llength $registers]
    if {[llength $registers] == 0} {
      mode_clock $mode $clock
      continue
    }
    foreach side {max min} {
      path_class reg_$clock $mode $side -from $registers -to $registers
    }
  }
}

# CROSSINGS
# In func every path between a link clock and core_clk, and every path from
# rst_n, has a set_max_delay bound and no hold check. In shift the clocks are in
# phase, so the same paths get ordinary setup and hold checks, and only rst_n
# keeps a bound.
proc bound_check {name path_end} {
  if {$path_end == ""} {
    return
  }
  if {[$path_end is_path_delay]} {
    figure check $name met "worst path is under set_max_delay"
  } else {
    figure check $name missed "worst path has no set_max_delay"
  }
}

set crossings {vlink_clk core_clk slink_clk core_clk core_clk vlink_clk core_clk slink_clk}
foreach {launch capture} $crossings {
  set name crossing_[string map {_clk ""} $launch]_[string map {_clk ""} $capture]
  set path_end [path_class $name func max -from [mode_clock func $launch] -to [mode_clock func $capture]]
  bound_check ${name}_bound_func_$corner $path_end
  foreach side {max min} {
    path_class $name shift $side -from [mode_clock shift $launch] -to [mode_clock shift $capture]
  }
}
foreach mode $modes {
  bound_check reset_in_bound_${mode}_$corner [path_class reset_in $mode max -from $reset_port]
}
end_section classes

# DISPLAY PORTS
# The budget is checked in the constraints as the timer wrote them back, and
# each port's own setup and hold slack is listed.
begin_section display
set clock_pattern "-clock \\\[get_clocks \\{disp_clk\\}\\\]"
set ns_scale [expr {$time_unit / 1e-9}]
set pf_scale [expr {[sta::unit_scale capacitance] / 1e-12}]
foreach mode $modes {
  set handle [open [file join $out constraints_$mode.sdc]]
  set text [read $handle]
  close $handle
  set misses {}
  foreach port $display_ports {
    set name [get_full_name $port]
    set target "\\\[get_ports \\{[string map {[ \\[ ] \\]} $name]\\}\\\]"
    foreach {item pattern scale expected} [list \
        output_max "set_output_delay (\\S+) $clock_pattern -max -add_delay $target" $ns_scale $::env(DISPLAY_OUTPUT_MAX) \
        output_min "set_output_delay (\\S+) $clock_pattern -min -add_delay $target" $ns_scale -$::env(DISPLAY_OUTPUT_HOLD) \
        load "set_load -pin_load (\\S+) $target" $pf_scale $::env(DISPLAY_LOAD)] {
      if {![regexp $pattern $text -> value]} {
        lappend misses "$name $item none"
      } elseif {abs($value * $scale - $expected) > 1e-6} {
        lappend misses "$name $item [expr {$value * $scale}]"
      }
    }
  }
  if {[llength $misses] == 0} {
    figure check display_budget_${mode}_$corner met [concat "[llength $display_ports] ports:" \
      "output delay $::env(DISPLAY_OUTPUT_MAX) ns on disp_clk, hold $::env(DISPLAY_OUTPUT_HOLD) ns, load $::env(DISPLAY_LOAD) pF"]
  } else {
    figure check display_budget_${mode}_$corner missed "[llength $misses] settings differ: [lrange $misses 0 3]"
  }
}

set handle [open [file join $out display.rpt] w]
puts $handle [format "%-16s %-6s %10s %10s" port mode setup_ns hold_ns]
foreach mode $modes {
  foreach port $display_ports {
    set slacks {}
    foreach side {max min} {
      set path_end [worst_path $mode $side -to $port]
      if {$path_end == ""} {
        lappend slacks none
      } else {
        lappend slacks [ns [$path_end slack]]
      }
    }
    puts $handle [format "%-16s %-6s %10s %10s" [get_full_name $port] $mode {*}$slacks]
    if {"none" in $slacks} {
      figure missing display_[get_full_name $port]_${mode}_$corner none "no constrained path"
    }
  }
}
close $handle
end_section display

# MACRO INPUT HOLD
# An input pin has a timing check when the timing graph has an edge to it from
# another pin of the same macro. Each such pin is either timed or tied to a
# tie cell (byte masks, BIST pins and unused port controls).
set macros [must_match "SRAM macros" [concat [get_cells -filter "ref_name == $::env(WINDOW_MACRO)" *] \
  [get_cells -filter "ref_name == $::env(BUFFER_MACRO)" *]]]
set macro_pins_total 0
set macro_timed_total 0
set macro_tied_total 0
set worst_overall ""
set handle [open [file join $out macro_hold.rpt] w]
puts $handle [format "%-45s %7s %7s %7s %9s %9s  %s" macro checked timed tied func_ns shift_ns "worst pin"]
begin_section macro_hold
figure value macros_$corner [llength $macros]
foreach macro $macros {
  set macro_name [get_full_name $macro]
  set short [regsub {^u_core\.} [regsub {(\.g_macro)?\.u_macro$} $macro_name {}] {}]
  set checked {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    foreach edge [get_timing_edges -to $pin] {
      set from [get_property $edge from_pin]
      if {$from != $pin && [get_full_name [get_property $from instance]] == $macro_name} {
        lappend checked $pin
        break
      }
    }
  }
  must_match "checked inputs of $macro_name" $checked
  set timed {}
  set worst {}
  foreach mode $modes {
    set worst_mode ""
    foreach path_end [find_timing_paths -to $checked -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -scenes $mode] {
      set pin_name [get_full_name [$path_end pin]]
      dict set timed $pin_name 1
      if {$worst_mode == "" || [$path_end slack] < [$worst_mode slack]} {
        set worst_mode $path_end
      }
    }
    dict set worst $mode $worst_mode
  }
  set tied 0
  set open {}
  foreach pin $checked {
    if {[dict exists $timed [get_full_name $pin]]} {
      continue
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match sg13g2_tie* [get_property [get_property $drivers instance] ref_name]]} {
      incr tied
    } else {
      lappend open [get_property $pin name]
    }
  }
  if {[llength $open] > 0} {
    figure check macro_pins_${short}_$corner missed "[llength $open] checked pins neither timed nor tied: [lrange $open 0 4]"
  }
  set slacks {}
  set worst_macro ""
  set worst_mode_name ""
  foreach mode $modes {
    set path_end [dict get $worst $mode]
    if {$path_end == ""} {
      lappend slacks none
      figure missing macro_hold_${short}_${mode}_${corner}_ns none "no timed input"
      continue
    }
    lappend slacks [ns [$path_end slack]]
    if {$worst_macro == "" || [$path_end slack] < [$worst_macro slack]} {
      set worst_macro $path_end
      set worst_mode_name $mode
    }
  }
  if {$worst_macro != ""} {
    set detail "$worst_mode_name [get_property [$worst_macro pin] name] from [get_full_name [$worst_macro startpoint]]"
    figure slack macro_hold_${short}_${corner}_ns [ns [$worst_macro slack]] $detail
    puts $handle [format "%-45s %7d %7d %7d %9s %9s  %s" $macro_name [llength $checked] [dict size $timed] $tied \
      {*}$slacks [get_property [$worst_macro pin] name]]
    if {$worst_overall == "" || [$worst_macro slack] < [$worst_overall slack]} {
      set worst_overall $worst_macro
      set worst_overall_name "$short $detail"
    }
  }
  incr macro_pins_total [llength $checked]
  incr macro_timed_total [dict size $timed]
  incr macro_tied_total $tied
}
close $handle
figure value macro_checked_pins_$corner $macro_pins_total
figure value macro_timed_pins_$corner $macro_timed_total
figure value macro_tied_pins_$corner $macro_tied_total
if {$worst_overall == ""} {
  figure missing macro_hold_${corner}_ns none "no timed macro input"
} else {
  figure slack macro_hold_${corner}_ns [ns [$worst_overall slack]] $worst_overall_name
}
end_section macro_hold

# HOLD CELLS
# Hold repair names its cells hold<N>. Most are delay cells, and the rest are
# plain buffers, which count as hold cells too.
proc count_of {masters} {
  set total 0
  dict for {master count} $masters {
    incr total $count
  }
  return $total
}

set delay_masters {}
set repair_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set is_delay [expr {[string match sg13g2_dlygate* $master] || [string match sg13g2_dlyb* $master]}]
  set is_repair [regexp {^hold[0-9]+$} [$inst getName]]
  if {$is_delay} {
    dict incr delay_masters $master
  }
  if {$is_repair} {
    dict incr repair_masters $master
  }
}
begin_section hold_cells
figure value delay_cells [count_of $delay_masters] [lsort -stride 2 $delay_masters]
figure value hold_repair_cells [count_of $repair_masters] [lsort -stride 2 $repair_masters]
end_section hold_cells

puts $figures "complete $corner"
close $figures
