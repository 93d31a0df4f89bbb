source [file join [file dirname [info script]] common.tcl]
load_stage 3_scan_swap

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# CORE GRID
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $::env(PDN_RING_WIDTH) \
  -spacings $::env(PDN_RING_SPACING) -core_offsets $::env(PDN_RING_OFFSET) -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0 -pitch $::env(PDN_STRAP_PITCH) -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -pitch $::env(PDN_STRAP_PITCH) -offset 13.6 \
  -extend_to_core_ring
# Metal5 runs parallel to the Metal1 rails, so a Metal5 strap over a rail
# gets no vias from the grid generator. The rails reach TopMetal1 through
# stacks that land on Metal5 at each strap crossing instead.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MACRO GRIDS
# The SRAM supply pins run upright on Metal4, so Metal5 stripes cross them
# and TopMetal1 straps above join the stripes to the core grid.
define_pdn_grid -name sram_grid -macro -cells "$::env(WINDOW_MACRO) $::env(BUFFER_MACRO)" \
  -halo {2 2} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.4 -pitch 20.16 -offset 5
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_grid
