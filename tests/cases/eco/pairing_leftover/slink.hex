../../pairing_leftover/slink.hex