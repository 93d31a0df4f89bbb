# LAYOUT
# The DEF is read with the LEFs and no Liberty. With the pads' Liberty loaded, the metal of each pad's own pin
# would count as wire on the port nets, where the pad's Liberty already holds it as pin capacitance.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(IO_LEF) $::env(BONDPAD_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_LAYOUT).def

# VIA RESISTANCE
# The extraction takes each via's RESISTANCE from the technology LEF, as sign-off's does: 20 ohms a cut for Via1
# to Via4, 4.0 for TopVia1 and 2.2 for TopVia2. The router's database holds the platform's figures, a tenth of
# these, which is why the layout is read from its DEF here.
set figures {}
foreach via [[ord::get_db_tech] getVias] {
  if {[$via getResistance] <= 0} {
    error "via [$via getName] has no resistance"
  }
  dict incr figures [$via getResistance]
}
puts "via resistance: [lsort -stride 2 -real -index 0 $figures] (ohms, vias)"

# METAL FILL
# Sign-off's extraction leaves the metal fill out, and so does this one. With EXTRACT_FILL set to 1 the fill is
# read as well, once, to tell an integrator how much it moves timing and power: each fill shape becomes a
# special wire of the ground net, which counts its coupling as capacitance to ground. Floating fill couples
# less than that, so the figures bound the fill's effect from above. No limit is judged on them.
if {[info exists ::env(EXTRACT_FILL)] && $::env(EXTRACT_FILL) == 1} {
  set block [ord::get_db_block]
  set ground [$block findNet VSS]
  if {$ground == "NULL"} {
    error "no VSS net for the fill"
  }
  set swire [odb::dbSWire_create $ground ROUTED]
  set shapes 0
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    odb::dbSBox_create $swire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
    incr shapes
  }
  if {$shapes == 0} {
    error "the layout has no metal fill"
  }
  puts "metal fill read as ground wire: $shapes shapes"
}

# EXTRACTION
# The kit's rules hold one nominal model, the first.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
set nominal [file join $::env(EXTRACT_DIR) nominal.spef]
write_spef $nominal

# CORNERS
# Each corner's SPEF is the nominal one with its capacitance unit scaled, which is how sign-off writes its own:
# 1.12 pF at the slow corner and 0.88 pF at the fast one, the kit's largest and smallest RC, and 1 pF at
# typical. Resistance stays nominal at every corner.
set handle [open $nominal]
set text [read $handle]
close $handle
foreach {corner scale} {slow 1.12 typical 1 fast 0.88} {
  set scaled $text
  if {[regsub -all -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled] != 1} {
    error "$nominal has no single capacitance unit of 1 PF"
  }
  set handle [open [file join $::env(EXTRACT_DIR) $corner.spef] w]
  puts -nonewline $handle $scaled
  close $handle
  puts "corner $corner: capacitance x $scale"
}
file delete $nominal
