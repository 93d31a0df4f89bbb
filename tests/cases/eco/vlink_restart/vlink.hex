../../vlink_restart/vlink.hex