../../pairing_gap_cut/vlink.hex