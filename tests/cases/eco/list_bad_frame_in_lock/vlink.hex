../../list_bad_frame_in_lock/vlink.hex