source [file join [file dirname [info script]] common.tcl]
source [results plan.tcl]
load_stage 1_floorplan
set block [ord::get_db_block]

# MACROS BY MASTER
# Each planned slot is matched to the one macro of that master whose path
# holds the unit and the wrapper, such as u_window.u_bank2_m1.u_macro.
set placed {}
foreach entry $plan(macros) {
  lassign $entry unit name master x y orient
  set pattern "(^|\[./\])u_${unit}\[./\]u_${name}\[./\]"
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $master && [regexp $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "expected one $master for $unit $name, found [llength $matches]"
  }
  set inst [lindex $matches 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK" && [lsearch $placed $inst] < 0} {
    error "macro [$inst getName] has no planned place"
  }
}

# HALOS AND CHANNEL MOUTHS
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($plan(halo) * $dbu)}]
foreach inst $placed {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $plan(halo) -halo_width_y $plan(halo)
foreach box $plan(blockages) {
  create_blockage -region $box -soft
}

save_stage 2_macros
