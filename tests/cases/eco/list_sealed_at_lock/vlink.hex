../../list_sealed_at_lock/vlink.hex