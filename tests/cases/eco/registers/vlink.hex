../../registers/vlink.hex