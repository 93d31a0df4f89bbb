../../link_errors/slink.hex