../../pairing_gap_fill_wrap/vlink.hex