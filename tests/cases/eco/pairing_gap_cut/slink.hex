../../pairing_gap_cut/slink.hex