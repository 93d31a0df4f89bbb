# CLOCK TREE
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it. The bound is CTS_MAX_SKEW.
proc clock_tree_options {} {
  return [list -max_skew $::env(CTS_MAX_SKEW)]
}

# DETAILED ROUTE
# A route that does not close stops after 50 minutes with its violations left.
proc detailed_route_options {} {
  return {-droute_time_limit 3000}
}

# ROUTE CHECKS
# The checker writes an empty report for a clean route.
proc route_checks {} {
  set report [results route_drc_final.rpt]
  detailed_route -check_only -output_drc $report
  set faults [check_wiring]
  puts "figure wiring_faults $faults"
  if {[file size $report] > 0} {
    error "the router's checker left violations in $report"
  }
  if {$faults > 0} {
    error "$faults wiring faults"
  }
}
