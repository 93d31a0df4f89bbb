../../pairing_gap_lead/vlink.hex