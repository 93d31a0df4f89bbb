../../gate_reset_late/slink.hex