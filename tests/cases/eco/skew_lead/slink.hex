../../skew_lead/slink.hex