../../slink_reset_compose/vlink.hex