../../pairing_lost_lag/vlink.hex