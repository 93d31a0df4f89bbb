../../list_restart_replay/vlink.hex