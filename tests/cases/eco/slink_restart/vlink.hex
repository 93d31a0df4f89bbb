../../slink_restart/vlink.hex