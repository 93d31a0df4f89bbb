../../idle/slink.hex