../../pairing_gap_cut_lead/vlink.hex