../../absence_lead/vlink.hex