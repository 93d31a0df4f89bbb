../../list_sealed_at_lock/slink.hex