../../lock_line0_lost/slink.hex