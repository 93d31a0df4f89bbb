../../gate_start/vlink.hex