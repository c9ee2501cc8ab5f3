# Metal-only clipping revision of the slice: the base revision's settings
source flow/ahm_slice/setup.tcl
