../../list_kept_in_lock/slink.hex