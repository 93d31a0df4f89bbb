../../pairing_gap_fill_cut/vlink.hex