../../link_errors/vlink.hex