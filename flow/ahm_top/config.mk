# Top: four slices and the statistics partition, hardened on their own
BLACKBOXES = ahm_slice ahm_stats
PARTITIONS = ahm_slice ahm_stats
TIMING_ECO = yes
