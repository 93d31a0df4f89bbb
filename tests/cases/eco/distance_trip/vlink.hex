../../distance_trip/vlink.hex