../../vlink_reset_compose/vlink.hex