../../pairing_lost_pair/slink.hex