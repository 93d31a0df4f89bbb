../../video_loss_in_flight/vlink.hex