# Clipping revision of the slice, built in the base revision's routed database
KIT_MACROS = fakeram_256x128
TIMING_ECO = yes
SDC_FUNC = constraints/ahm_slice.func.sdc
ECO_BASE = ahm_slice
