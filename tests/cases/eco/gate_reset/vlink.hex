../../gate_reset/vlink.hex