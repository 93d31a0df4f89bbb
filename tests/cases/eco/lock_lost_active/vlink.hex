../../lock_lost_active/vlink.hex