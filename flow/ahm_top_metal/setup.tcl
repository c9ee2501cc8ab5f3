# Metal-only clipping revision of the top: the base top's settings
source flow/ahm_top/setup.tcl
