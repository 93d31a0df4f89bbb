../../list_restart_replay/slink.hex