# No Liberty is read here. With the pad cells' Liberty loaded, the extraction
# counts the metal of each pad's own pin as wire, about 1.6 pF on every port
# net, which the pad's Liberty already holds as pin capacitance.
read_db $::env(TIMING_LAYOUT).odb
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(TIMING_SPEF)
