../../slink_clock_stop/slink.hex