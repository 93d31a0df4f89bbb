../../reset/vlink.hex