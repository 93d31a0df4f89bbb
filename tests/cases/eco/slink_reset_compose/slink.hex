../../slink_reset_compose/slink.hex