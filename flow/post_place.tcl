# FAST CORNER
# common.tcl reads the slow Liberty. The fast set is read beside it.
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}

# MODES AND SCENES
# The functional constraints go into mode func, which must be named before the
# stage is loaded, because naming the first mode drops what it holds. Scan
# shift is timed as a second mode, so that hold repair also covers the paths
# between clock domains that shift times as synchronous.
set_mode func
set scenes {func_slow func_fast shift_slow shift_fast}

proc define_scenes {} {
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
    set_wire_estimates slow ${mode}_slow
    set_wire_estimates fast ${mode}_fast
  }
  set_mode func
}

proc propagate_clocks {} {
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# HOOKS
# Options and checks that only the team's router has come from the hook file
# named by the tool include. Without it the stages run on the plain commands.
proc clock_tree_options {} {
  return {}
}

proc detailed_route_options {} {
  return {}
}

proc route_checks {} {
}

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) != ""} {
  source $::env(PNR_HOOKS)
}

# TIMING FIGURES
proc report_scenes {} {
  foreach scene $::scenes {
    puts [format "figure setup_wns_%s_ns %.3f" $scene [sta::worst_slack -max -scene $scene]]
    puts [format "figure setup_tns_%s_ns %.3f" $scene [sta::total_negative_slack -max -scene $scene]]
    puts [format "figure hold_wns_%s_ns %.3f" $scene [sta::worst_slack -min -scene $scene]]
    puts [format "figure hold_tns_%s_ns %.3f" $scene [sta::total_negative_slack -min -scene $scene]]
  }
  report_clock_latency -clocks {core_clk vlink_clk slink_clk} -scenes func_slow -digits 3
  report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 3 -scenes func_slow
  report_checks -path_delay min -group_path_count 3 -fields {cap slew fanout} -digits 3 -scenes {func_fast shift_slow}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
