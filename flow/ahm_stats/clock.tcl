# Statistics partition clock tree settings

# The tree runs on M5, whose resistance is well under the kit's clock wire estimate.
set_wire_rc -clock -layer M5

# A core under 80 um square needs no BUFx12 trunk.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root_buffer BUFx8_ASAP7_75t_L
