../../pairing_gap_three/vlink.hex