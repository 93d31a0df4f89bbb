../../distance_inside/slink.hex