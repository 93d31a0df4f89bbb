../../absence_lead/slink.hex