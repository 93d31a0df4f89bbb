../../pairing_lost_pair/vlink.hex