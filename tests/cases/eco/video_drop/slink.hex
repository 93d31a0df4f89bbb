../../video_drop/slink.hex