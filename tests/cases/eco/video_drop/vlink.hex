../../video_drop/vlink.hex