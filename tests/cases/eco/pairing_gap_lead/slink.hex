../../pairing_gap_lead/slink.hex