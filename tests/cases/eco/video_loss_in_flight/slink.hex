../../video_loss_in_flight/slink.hex