../../slink_clock_stop/vlink.hex