../../workload/vlink.hex