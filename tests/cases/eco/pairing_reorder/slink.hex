../../pairing_reorder/slink.hex