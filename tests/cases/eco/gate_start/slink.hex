../../gate_start/slink.hex