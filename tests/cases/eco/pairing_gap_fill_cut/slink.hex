../../pairing_gap_fill_cut/slink.hex