../../skew_lag/vlink.hex