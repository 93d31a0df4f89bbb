../../pairing_gap_three/slink.hex