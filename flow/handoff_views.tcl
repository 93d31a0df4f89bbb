read_db $::env(HANDOFF_LAYOUT).odb
set block [ord::get_db_block]
set out $::env(HANDOFF_DIR)

# NETLISTS
# The logic netlist leaves out the cells that have no logic or timing view:
# decap and fill cells, pad fillers, corners and bond pads. The physical
# netlist keeps every instance and its supply pins.
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[[[ord::get_db] findMaster $master] getType] in {CORE_SPACER CORE_WELLTAP PAD_SPACER COVER}} {
    lappend physical_only $master
  }
}
puts "left out of the logic netlist: $physical_only"
file mkdir [file join $out netlist]
write_verilog -remove_cells $physical_only [file join $out netlist $::env(HANDOFF_NAME).v]
write_verilog -include_pwr_gnd [file join $out netlist $::env(HANDOFF_NAME)_physical.v]

# LEF ABSTRACT
# Stage 11 left each signal port on the Metal5 pin of its pad cell. The
# abstract puts it back on the TopMetal2 of its bond pad, where the supply
# ports already are. The database is not written again.
set bond_layer [[[ord::get_db] getTech] findLayer TopMetal2]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bondpads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] == $::env(IO_BONDPAD_NAME)} {
      lappend bondpads [$iterm getInst]
    }
  }
  if {[llength $bondpads] != 1} {
    error "port [$bterm getName] reaches [llength $bondpads] bond pads"
  }
  set box [[lindex $bondpads 0] getBBox]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $bond_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
  incr moved
}
puts "signal ports on their bond pads: $moved"
write_abstract_lef [file join $out $::env(HANDOFF_NAME).lef]
