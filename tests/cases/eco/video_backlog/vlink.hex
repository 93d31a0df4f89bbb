../../video_backlog/vlink.hex