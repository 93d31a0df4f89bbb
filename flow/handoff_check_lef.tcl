set failed 0

proc check {name result detail} {
  puts [string trimright "check $name $result $detail"]
  if {$result != "met"} {
    set ::failed 1
  }
}

# LEF
read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $::env(HANDOFF_TOP)]
if {$master == "NULL"} {
  puts "check lef_macro missed no macro $::env(HANDOFF_TOP) in $::env(HANDOFF_LEF)"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# DIE
# The die comes from the DIEAREA of the layout's DEF, which stands in its first lines.
set handle [open $::env(HANDOFF_DEF)]
set die ""
while {[gets $handle line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
    set die [list [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}]]
    break
  }
}
close $handle
set size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
check lef_size [expr {$die != "" && $size == $die ? "met" : "missed"}] "macro $size um, die $die um"

# PINS AT THE BOND PADS
# Each signal pin is one box on the bond pad of its row in the pad list, and
# each supply pin has one box on every bond pad of its supply.
package require csv
set expected {}
set directions {}
set handle [open $::env(HANDOFF_PADS)]
gets $handle
set columns [csv::split [gets $handle]]
while {[gets $handle line] >= 0} {
  set row [dict create {*}[concat {*}[lmap column $columns value [csv::split $line] {list $column $value}]]]
  set name [expr {[dict get $row signal] != "NC" && [dict get $row signal] != "" ? [dict get $row signal] : [dict get $row supply]}]
  if {$name == ""} {
    continue
  }
  dict lappend expected $name [format "%.3f %.3f" [dict get $row bond_x_um] [dict get $row bond_y_um]]
  dict set directions $name [dict get $row direction]
}
close $handle

set misses {}
set found {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set centres {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend centres [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      if {$layer != "TopMetal2"} {
        lappend misses "$name on $layer"
      }
    }
  }
  dict set found $name 1
  if {![dict exists $expected $name]} {
    lappend misses "$name not in the pad list"
    continue
  }
  if {[lsort $centres] != [lsort [dict get $expected $name]]} {
    lappend misses "$name at {$centres}"
  }
  set direction [string tolower [$mterm getIoType]]
  set kind [string tolower [$mterm getSigType]]
  if {[dict get $directions $name] ni [list $direction $kind]} {
    lappend misses "$name $direction $kind"
  }
}
dict for {name centres} $expected {
  if {![dict exists $found $name]} {
    lappend misses "$name missing"
  }
}
check lef_pins [expr {[llength $misses] == 0 ? "met" : "missed"}] \
  "[llength [$master getMTerms]] pins for [dict size $expected] names of the pad list, [llength $misses] faults [lrange $misses 0 4]"

puts "lef check: [expr {$failed ? "FAIL" : "pass"}]"
exit $failed
