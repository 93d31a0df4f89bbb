../../reset/slink.hex