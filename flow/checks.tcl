set block [ord::get_db_block]
set failures {}

# UNCONSTRAINED ENDPOINTS
set report [results check_setup.txt]
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set lines [split [read $stream] "\n"]
close $stream

# A port that a clock is defined on (disp_clk) has no data check of its own.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set unconstrained {}
foreach line $lines {
  if {[string match "  *" $line] && [string trim $line] ni $clock_sources} {
    lappend unconstrained [string trim $line]
  }
}
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}

# MACRO LEGALITY
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro [$inst getName] is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
}
set halo [expr {round($::env(MACRO_PLACE_HALO) * [$block getDbUnitsPerMicron])}]
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
# Cells are held out of the halos, and reach the rails, only once they are legal.
set in_halo 0
foreach inst [expr {$legal_stage ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] getType] != "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
        && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      if {$in_halo < 5} {
        lappend failures "cell [$inst getName] lies in the halo of [$macro getName]"
      }
      incr in_halo
      break
    }
  }
}
if {$in_halo > 5} {
  lappend failures "[expr {$in_halo - 5}] more cells lie in macro halos"
}

# SUPPLY PINS
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      if {$open_supply < 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
      }
      incr open_supply
    }
  }
}
if {$open_supply > 10} {
  lappend failures "[expr {$open_supply - 10}] more supply pins have no net"
}
foreach net [expr {$legal_stage ? {VDD VSS} : {}}] {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

# VERDICT
# A failed check stops the stage, so make does not take its database as done.
foreach failure $failures {
  puts "CHECK FAILED: $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] stage checks failed"
}
puts "stage checks passed: [llength $macros] macros, constraints, supply pins"
