../../pairing_gap_cut_lead/slink.hex