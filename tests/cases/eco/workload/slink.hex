../../workload/slink.hex