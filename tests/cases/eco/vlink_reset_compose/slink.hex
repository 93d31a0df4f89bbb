../../vlink_reset_compose/slink.hex