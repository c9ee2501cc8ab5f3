# Metal-only clipping revision of the slice, wired from the base's spare cells
KIT_MACROS = fakeram_256x128
SDC_FUNC = constraints/ahm_slice.func.sdc
# The spare choice counts each port at its budget restated from the top
export SDC_RESTATED = constraints/ahm_slice.func.restated.sdc
ECO_BASE = ahm_slice
# Revision whose synthesized netlist names the change's registers
METAL_ECO_FROM = ahm_slice_eco
