# The placement estimate of a routed layout at one ohm and one femtofarad a micron, so that each net's figures in
# the SPEF are its Steiner length in microns, for the fit of flow/fit_wire_rc.py.
source [file join [file dirname [info script]] common.tcl]
read_db $::env(FIT_LAYOUT).odb
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -signal -resistance 1e-3 -capacitance 1e-3
set_wire_rc -clock -resistance 1e-3 -capacitance 1e-3
estimate_parasitics -placement -spef_file $::env(FIT_ESTIMATE_SPEF)
