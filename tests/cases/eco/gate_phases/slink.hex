../../gate_phases/slink.hex