../../relock/vlink.hex