source [file join [file dirname [info script]] common.tcl]
source [results plan.tcl]
load_stage 10_detail_route
set block [ord::get_db_block]

# PORTS
# The pad ring leaves each signal port on its bond pad in TopMetal2, above the
# top signal layer. Each port is moved onto the Metal5 shape of its pad cell's
# own pin, which is the same net at the outer edge of the pad.
set port_layer [[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] == "pad"} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 1} {
    error "port [$bterm getName] reaches [llength $pins] pad pins"
  }
  set box [[lindex $pins 0] getBBox]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
  incr moved
}
puts "ports moved to $::env(MAX_ROUTING_LAYER): $moved"

# METAL FILL
# The Metal1 and Metal2 shapes are narrow enough to fit between the rails over
# filler cells. With the platform's wider shapes both layers stayed under the
# kit's global minimum of 35%.
# Metal3 takes shapes down to 1 um at 0.5 um spacing. With 2 x 5 um shapes alone, an 800 um
# window from (1600, 1200) um held 24.8% of Metal3, under the kit's 25%.
# The band between the pads and the core holds only the TopMetal ring, so fill
# reaches out to the inner edge of the pad ring.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {($plan(io_offset) + $plan(pad_height)) * $dbu + 1}]
density_fill -rules $::env(FILL_CONFIG) -area [lmap value [list [expr {[$die xMin] + $inset}] [expr {[$die yMin] + $inset}] \
  [expr {[$die xMax] - $inset}] [expr {[$die yMax] - $inset}]] {expr {$value / double($dbu)}}]
save_stage 11_finish
write_db [results final.odb]
write_def [results final.def]
