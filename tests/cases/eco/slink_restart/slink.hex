../../slink_restart/slink.hex