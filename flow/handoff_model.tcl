# LIBRARIES AND LAYOUT
# Only this corner's Liberty is read. With several corners loaded, the fast
# model takes the slow corner's clock-to-output delays and hides hold misses.
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_LAYOUT).odb

# CONSTRAINTS
# The functional constraints without the board's driving cells. A driving cell
# on a clock port would be counted into every arc of the model.
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# MODEL
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(HANDOFF_MODEL)
