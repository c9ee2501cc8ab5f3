# Metal-only clipping revision of the top: the base top's layout on the metal-only slices
BLACKBOXES = ahm_slice ahm_stats
PARTITIONS = ahm_slice_metal ahm_stats
SDC_FUNC = constraints/ahm_top.func.sdc
ECO_BASE = ahm_top
