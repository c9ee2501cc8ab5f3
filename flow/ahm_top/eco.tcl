# Top timing ECO settings

# Setup is mended on extracted wires. Hold keeps 10 ps, the margin that
# flat timing showed the partitions need, rather than the main flow's 30 ps,
# which would pad endpoints that already pass.
set eco_hold_margin 10
# Setup is mended up to 15 ps, the margin that the top keeps at its thinnest
# path, the lane capture clock gate (runs/ahm_top_timing_1.rst).
set eco_setup_margin 15

# Delay cell put in front of an endpoint that misses hold, at most twice. An
# endpoint needs this much setup slack, in ps, before it gets one.
set eco_delay_cell HB1xp67_ASAP7_75t_R
set eco_delay_rounds 2
set eco_setup_reserve 60

# Most cells the round may add, resize or move
set eco_cell_limit 150

# Clock gates whose enable misses setup may take one of these
set eco_gate_cells {ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
