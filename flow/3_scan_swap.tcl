source [file join [file dirname [info script]] common.tcl]
load_stage 2_macros
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
array set twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable [core_net_of_port $block scan_en]

# Each flop is rebuilt under its own name with the scan master. SCD takes
# the D net until the chains are stitched, so the function is unchanged in
# either state of scan_en.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists twin($master)]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin($master)] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCD] connect [dict get $connections D]
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

# LEFTOVER STORAGE CELLS
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] && ![string match sg13g2_sdf* $name] && ![string match *lgcp* $name]
      && [$master getType] == "CORE"} {
    puts "no scan twin: [$inst getName] ([$master getName])"
    incr plain
  }
}
puts "scan swap: $swapped flops replaced, $plain storage cells without a twin"

save_stage 3_scan_swap
