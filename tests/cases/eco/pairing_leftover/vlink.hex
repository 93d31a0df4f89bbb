../../pairing_leftover/vlink.hex