../../link_absence/vlink.hex