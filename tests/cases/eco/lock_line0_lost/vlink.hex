../../lock_line0_lost/vlink.hex