../../pairing_lost_lag/slink.hex