# SPARE CELLS
# Groups of spare cells go beside the unit named by SPARE_UNIT, at the centres
# of its movable registers taken in bands along y. Every input is tied low,
# and spares and ties are kept from repair. A flop in the list is not kept,
# because the tree builder stops on a kept flop (ODB-0370).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![$inst isFixed]
      && [regexp "\[./\]$::env(SPARE_UNIT)\[./\]" [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend registers [list $x $y]
  }
}
set groups $::env(SPARE_GROUPS)
if {[llength $registers] < $groups} {
  error "spare cells: [llength $registers] movable registers in $::env(SPARE_UNIT), fewer than $groups groups"
}
set registers [lsort -integer -index 1 $registers]

proc tie_net {group} {
  upvar #0 ::spare_tie tie
  if {$tie(loads) < 8 && $tie(net) != "NULL"} {
    incr tie(loads)
    return $tie(net)
  }
  set name spare_tie_${group}_$tie(count)
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_tielo] $name]
  $cell setLocation {*}$tie(location)
  $cell setPlacementStatus PLACED
  lappend ::spare_kept $cell
  set tie(net) [odb::dbNet_create [ord::get_db_block] ${name}_low]
  [$cell findITerm L_LO] connect $tie(net)
  set tie(loads) 1
  incr tie(count)
  return $tie(net)
}

set spare_kept {}
set created 0
set ties 0
for {set group 0} {$group < $groups} {incr group} {
  set band [lrange $registers [expr {$group * [llength $registers] / $groups}] \
    [expr {($group + 1) * [llength $registers] / $groups - 1}]]
  set x [expr {round([tcl::mathop::+ {*}[lmap point $band {lindex $point 0}]] / double([llength $band]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $band {lindex $point 1}]] / double([llength $band]))}]
  array set ::spare_tie [list net NULL loads 0 count 0 location [list $x $y]]
  set index 0
  foreach {master_name count} $::env(SPARE_CELLS) {
    set master [$db findMaster $master_name]
    if {$master == "NULL"} {
      error "spare cells: no master $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set cell [odb::dbInst_create $block $master spare_${group}_$index]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [tie_net $group]
        }
      }
      if {![$master isSequential]} {
        lappend ::spare_kept $cell
      }
      incr index
      incr created
    }
  }
  incr ties $::spare_tie(count)
  puts [format "spare group %d: %d cells and %d ties at %.1f %.1f" $group $index $::spare_tie(count) \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Supply pins are joined before the cells are kept from edits, which include new connections.
global_connect
foreach cell $spare_kept {
  $cell setDoNotTouch 1
}
puts "spare cells: $created beside $::env(SPARE_UNIT), $ties tie cells"
