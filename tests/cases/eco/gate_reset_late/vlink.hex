../../gate_reset_late/vlink.hex