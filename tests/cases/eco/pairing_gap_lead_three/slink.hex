../../pairing_gap_lead_three/slink.hex