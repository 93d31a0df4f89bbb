../../cubic_u/vlink.hex