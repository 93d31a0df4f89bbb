source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] post_place.tcl]
source [results plan.tcl]
load_stage 7_detail_place
define_scenes
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# ROOT CLOCK GATES
# The root gates are those on the core_clk pad's own net, one for each branch of
# the core clock, the always-on one included. The placer pulls the root gates
# toward their loads, up to 1.5 mm up the spine, and the tree then carries
# core_clk up to each gate and back down. They are fixed at the south end of
# the spine beside the core_clk pad instead, in rows from its west edge, so
# that every branch starts at the root.
#
# The gates below the always-on gate (register file and register FIFO) follow
# in the next rows. Beside their registers in the north they took the
# always-on branch, which runs in idle, over 500 um of the north end. At the
# root that run lies behind gates that stay closed in idle.
source $::env(CLOCK_ROOTS)
set expected [llength [lsearch -all -inline -index 2 [lsearch -all -inline -index 0 $clock_roots core_clk] pad]]
set dbu [$block getDbUnitsPerMicron]
set spine [lindex [lsearch -inline -index 0 $plan(regions) spine] 1]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set first_x [expr {round(([lindex $spine 0] + $::env(ROOT_GATE_INSET)) * $dbu)}]
set first_x [expr {[$core xMin] + ($first_x - [$core xMin]) / $site_width * $site_width}]
set last_x [expr {round([lindex $spine 2] * $dbu)}]
set x $first_x
set y [expr {[$core yMin] + $row_height}]
set gates {}
set always_on [$block findInst $::env(CLOCK_ALWAYS_ON_ROOT)]
set lower_net [[$always_on findITerm GCLK] getNet]
foreach net [list [core_net_of_port $block core_clk] $lower_net] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] != $::env(ROOT_GATE_CELL) || [$iterm isOutputSignal]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $last_x} {
      set x $first_x
      set y [expr {$y + 2 * $row_height}]
    }
    $inst setLocation $x $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    lappend gates $inst
    set x [expr {$x + 8 * $site_width + $width}]
  }
  if {$net != $lower_net && [llength $gates] != $expected} {
    error "expected $expected root clock gates on the core_clk pad, found [llength $gates]"
  }
}
set lower [expr {[llength $gates] - $expected}]
set expected [llength [lsearch -all -inline -index 2 $clock_roots $::env(CLOCK_ALWAYS_ON_ROOT)]]
if {$lower != $expected} {
  error "expected $expected clock gates below the always-on gate, found $lower"
}
detailed_placement
foreach inst $gates {
  $inst setPlacementStatus FIRM
  puts [format "root gate %s at %.2f %.2f" [$inst getName] {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}]]
}
estimate_parasitics -placement

# CLOCK TREES
# IHP's fanout limit of 8 holds on clock nets too, so the leaf clusters stop at 8.
# The tree builder places its own buffers along long wires. With a distance of 600 um between buffers given
# as well, it built the core_clk tree 19 levels deep, and the pixel branch's latest sink came 0.55 ns later
# on the fitted wires than without it (14 levels).
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}[clock_tree_options]
global_connect

# BRANCHES THAT RUN IN IDLE
# The tree builder drives even a gate pin beside it with its largest buffer.
# On the branches that keep running in idle (the trunk to the gates, the
# always-on and pixel branches and the free-running link branches) each
# buffer of that size takes 12 to 35 uW, so each size steps down, and a leaf
# buffer, which drives at most 8 pins nearby, steps down once more. A buffer
# that drives a clock gate keeps its size: stepped down, it put four short
# branches' gate pins past their 1.2 ns budget (record R21).
proc idle_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    lappend buffers $inst
    lappend buffers {*}[idle_buffers [[$inst findITerm X] getNet]]
  }
  return $buffers
}
set idle_nets [lmap port [list core_clk {*}$::env(LINK_CLOCK_PORTS)] {core_net_of_port $block $port}]
foreach name [list $::env(CLOCK_ALWAYS_ON_ROOT) u_core.u_clk_rst.u_pixel_gate.u_cell] {
  lappend idle_nets [[[$block findInst $name] findITerm GCLK] getNet]
}
set swapped 0
foreach net $idle_nets {
  foreach inst [idle_buffers $net] {
    set leaf 1
    set gate_driver 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
        set leaf 0
      }
      if {![$iterm isOutputSignal] && [string match *gcp* [[[$iterm getInst] getMaster] getName]]} {
        set gate_driver 1
      }
    }
    set size [lsearch -inline -index 0 $::env(IDLE_TREE_SIZES) [[$inst getMaster] getName]]
    if {$size != {} && !$gate_driver} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $size [expr {$leaf ? 2 : 1}]]]
      incr swapped
    }
  }
}
puts "clock buffers made smaller on the branches that run in idle: $swapped"

# BRANCHES THAT END EARLY
# The tree builder balances the branches at their gates coarsely, and with the skew bound tight enough for the
# short branches' gate pins to stay within their 1.2 ns budget it ends the large gated branches early: before
# the plan's window opens at 1.95 ns, and early enough to pull the mean arrival of all core_clk sinks away from
# the falling-edge divider, which sign-off's port skew compares with that mean (records T3 and R21). Each
# branch of CLOCK_BRANCH_BUFFERS takes a string of buffers at its gate's output, which delays all its sinks
# alike and leaves the gate's own clock pin where it is. The buffers stand beside the gate until legalization.
set added 0
foreach {root cells} $::env(CLOCK_BRANCH_BUFFERS) {
  set gate [$block findInst $root]
  if {$gate == "NULL"} {
    error "no clock gate $root for a branch buffer"
  }
  lassign [$gate getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  foreach cell $cells {
    set net [[$gate findITerm GCLK] getNet]
    insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name clkbuf_branch_$added \
      -net_name clknet_branch_$added -location $location
    incr added
  }
}
puts "buffers added at the gates of early branches: $added"

# PORT REGISTERS
# A port register, such as a status register, can take a string of buffers in front of its own clock pin
# (CLOCK_SINK_BUFFERS), which moves it alone.
set sink_buffers 0
foreach {pin cells} $::env(CLOCK_SINK_BUFFERS) {
  foreach cell $cells {
    set load [get_pins $pin]
    if {[llength $load] != 1} {
      error "no clock pin $pin for a sink buffer"
    }
    set inst [$block findInst [get_full_name [$load instance]]]
    lassign [$inst getLocation] x y
    insert_buffer -load_pins [list $load] -buffer_cell $cell -buffer_name clkbuf_sink_$sink_buffers \
      -net_name clknet_sink_$sink_buffers -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr sink_buffers
  }
}
puts "buffers added in front of port registers: $sink_buffers"

# TRUNK
# Buffers of CLOCK_TRUNK_BUFFERS behind the core_clk pad delay every core_clk sink and gate pin alike.
set net [core_net_of_port $block core_clk]
set trunk 0
foreach cell $::env(CLOCK_TRUNK_BUFFERS) {
  set pad [$block findInst [pad_of_port $block core_clk]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] != $pad} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set buffer [insert_buffer -load_pins $loads -buffer_cell $cell -buffer_name clkbuf_trunk_$trunk \
    -net_name clknet_trunk_$trunk]
  set net [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
  incr trunk
}
puts "buffers added to the trunk: $trunk"

# POST-TREE CONSTRAINTS
# The port budgets follow the tree once it is built, so both SDCs are read
# again. Reading them makes the clocks ideal, so they are propagated once more.
set ::clock_tree_built 1
read_constraints
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
propagate_clocks
estimate_parasitics -placement
report_scenes

# TIMING REPAIR
# The gates in front of the scan output pads keep their cell, by which the scan
# check finds the chain ends. With the gated branches they were upsized.
foreach port [get_ports scan_out*] {
  foreach iterm [[core_net_of_port $block [get_full_name $port]] getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}
repair_design
# Hold is repaired after detailed routing, on the routed wires as sign-off extracts them, where
# HOLD_REPAIR_ROUTED is 1; on estimates here and at global route it took delay cells that no corner needs
# (record T3).
if {$::env(HOLD_REPAIR_ROUTED)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
} else {
  repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
}
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# FALLING-EDGE DIVIDER
# A falling edge passes the core_clk pad about 0.8 ns after a rising one, so the divider sits far from the
# other port registers and sets sign-off's core_clk port skew (limit 0.5 ns). The inverter in front of it can
# take its clock from its leaf, from the net above (parent) or from the net above that (grandparent), its
# cell can be changed (DIVIDER_CLOCK_INVERTER), and buffers can stand in front of it (DIVIDER_CLOCK_BUFFERS).
# Each step moves it by 40 to 130 ps, between the plan's window, which opens at 1.95 ns rising-edge
# equivalent, and the port skew limit (records T3 and R21). A move comes after repair and legalization,
# which then see the tree as it was built.
foreach cell [all_registers -fall_clock core_clk -cells] {
  set inst [$block findInst [get_full_name $cell]]
  set inverter [[[$inst findITerm CLK] getNet] getFirstOutput]
  set input [$inverter getInst]
  if {[[$input getMaster] getName] ni $::env(DIVIDER_CLOCK_INVERTERS)} {
    error "the clock of [$inst getName] does not come from an inverter"
  }
  set input [[$inverter getInst] findITerm A]
  set leaf [[$input getNet] getFirstOutput]
  if {$leaf == "NULL" || ![string match clkbuf_* [[$leaf getInst] getName]]} {
    error "the inverter in front of [$inst getName] is not on a leaf of the tree"
  }
  if {$::env(DIVIDER_CLOCK_FROM) == "leaf"} {
    puts "divider [$inst getName] clocked from its leaf [[$leaf getInst] getName]"
  } else {
    set parent [[[$leaf getInst] findITerm A] getNet]
    if {$::env(DIVIDER_CLOCK_FROM) == "grandparent"} {
      set above [[$parent getFirstOutput] getInst]
      if {![string match clkbuf_* [$above getName]]} {
        error "the net above the leaf of [$inst getName] does not come from a buffer of the tree"
      }
      set parent [[$above findITerm A] getNet]
    }
    $input disconnect
    $input connect $parent
    puts "divider [$inst getName] clocked from [$parent getName] above [[$leaf getInst] getName]"
  }
  if {$::env(DIVIDER_CLOCK_INVERTER) != ""} {
    [$inverter getInst] swapMaster [[ord::get_db] findMaster $::env(DIVIDER_CLOCK_INVERTER)]
    puts "divider inverter [[$inverter getInst] getName] is now $::env(DIVIDER_CLOCK_INVERTER)"
  }
  lassign [[$inverter getInst] getLocation] x y
  set divider_buffers 0
  foreach cell $::env(DIVIDER_CLOCK_BUFFERS) {
    insert_buffer -load_pins [list [get_pins [[$inverter getInst] getName]/A]] -buffer_cell $cell \
      -buffer_name clkbuf_divider_$divider_buffers -net_name clknet_divider_$divider_buffers \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr divider_buffers
  }
  if {$divider_buffers > 0} {
    detailed_placement
    puts "buffers added in front of the divider's inverter: $divider_buffers"
  }
}

# REPORTS
estimate_parasitics -placement
report_scenes
set legal_stage 1
source [file join [file dirname [info script]] checks.tcl]
save_stage 8_clock_tree
