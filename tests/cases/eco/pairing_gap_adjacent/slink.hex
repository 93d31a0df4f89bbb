../../pairing_gap_adjacent/slink.hex