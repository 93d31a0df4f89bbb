../../pairing_gap_one/slink.hex