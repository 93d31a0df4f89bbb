../../skew_lag/slink.hex