../../pairing_gap_fill_wrap/slink.hex