../../distance_inside/vlink.hex