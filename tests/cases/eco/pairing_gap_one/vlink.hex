../../pairing_gap_one/vlink.hex