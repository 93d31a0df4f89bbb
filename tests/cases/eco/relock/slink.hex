../../relock/slink.hex