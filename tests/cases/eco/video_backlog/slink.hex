../../video_backlog/slink.hex