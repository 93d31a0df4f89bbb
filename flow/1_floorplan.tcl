source [file join [file dirname [info script]] common.tcl]
source [results plan.tcl]

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

# DIE, CORE AND ROWS
initialize_floorplan -die_area $plan(die) -core_area $plan(core) -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/make_tracks.tcl

# PAD RING
set block [ord::get_db_block]

# Supply pads have no nets, so they are taken from a pool of each master,
# those whose name carries the edge first.
array set supply_master {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
foreach kind [array names supply_master] {
  set supply_pool($kind) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $supply_master($kind)} {
      lappend supply_pool($kind) [$inst getName]
    }
  }
  set supply_pool($kind) [lsort $supply_pool($kind)]
}

proc take_supply {kind edge} {
  upvar #0 supply_pool pool
  set index [lsearch -glob $pool($kind) "*[string tolower $edge]*"]
  if {$index < 0} {
    set index 0
  }
  if {[llength $pool($kind)] == 0} {
    error "no $kind pad left for the $edge edge"
  }
  set name [lindex $pool($kind) $index]
  set pool($kind) [lreplace $pool($kind) $index $index]
  return $name
}

make_fake_io_site -name IOLibSite -width 1 -height $plan(pad_height)
make_fake_io_site -name IOLibCSite -width $plan(pad_height) -height $plan(pad_height)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $plan(io_offset)

foreach edge {WEST NORTH EAST SOUTH} {
  foreach entry $plan(pads,$edge) {
    lassign $entry kind name location
    if {$kind == "signal"} {
      set inst [pad_of_port $block $name]
    } else {
      set inst [take_supply $name $edge]
    }
    place_pad -row IO_$edge -location $location $inst
  }
}
foreach kind [array names supply_pool] {
  if {[llength $supply_pool($kind)] > 0} {
    error "supply pads left unplaced: $supply_pool($kind)"
  }
}

# Pad rails join by abutment, so their supply pins go on named nets first.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

place_corners $::env(IO_CORNER)
foreach edge {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$edge {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset "5.0 -$plan(bondpad)" $pads
remove_io_rows

save_stage 1_floorplan
