../../vlink_restart/slink.hex