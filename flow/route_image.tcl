read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def [file join $::env(PNR_DIR) 10_detail_route.def]

# PICTURE
# Supply straps and fillers are hidden, so the signal wiring stays visible.
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} [file join $::env(PNR_DIR) routed.png]
