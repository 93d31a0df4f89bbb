../../pairing_gap_adjacent/vlink.hex