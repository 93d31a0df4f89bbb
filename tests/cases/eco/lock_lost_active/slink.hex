../../lock_lost_active/slink.hex