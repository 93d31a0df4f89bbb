../../pairing_reorder/vlink.hex