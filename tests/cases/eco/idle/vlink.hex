../../idle/vlink.hex