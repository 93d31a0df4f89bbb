../../registers/slink.hex