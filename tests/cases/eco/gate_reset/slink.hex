../../gate_reset/slink.hex