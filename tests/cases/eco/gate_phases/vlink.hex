../../gate_phases/vlink.hex