../../pairing_gap_lead_three/vlink.hex