../../cubic_u/slink.hex