read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def [file join $::env(PNR_DIR) 7_detail_place.def]

# PICTURE
# The grid straps and rails are hidden, so the cells and macros stay visible.
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file join $::env(PNR_DIR) placed.png]
