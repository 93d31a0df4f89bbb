read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def [file join $::env(PNR_DIR) 9_global_route.def]

# GLOBAL ROUTE
# The router writes no usage grid, so the map comes from a global route of the
# same placement with the same layers, tracks and adjustments.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $name]]
  if {$grid != "NULL"} {
    odb::dbTrackGrid_destroy $grid
  }
  make_tracks $name -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file [file join $::env(PNR_DIR) congestion_map.rpt]

# PICTURE
# Gcells under half full are left uncolored. Macros and pads block the
# routing layers, so they show as full.
gui::set_heatmap Routing DisplayMin 50
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} -display_option {{Heat Maps/Routing Congestion} true} \
  [file join $::env(PNR_DIR) congestion.png]
