../../skew_lead/vlink.hex