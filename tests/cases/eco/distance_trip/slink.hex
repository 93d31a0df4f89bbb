../../distance_trip/slink.hex