../../link_absence/slink.hex