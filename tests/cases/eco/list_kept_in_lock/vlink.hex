../../list_kept_in_lock/vlink.hex