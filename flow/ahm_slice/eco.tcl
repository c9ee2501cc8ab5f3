# Slice timing ECO settings

# Hold is mended to the margin of the main flow, on extracted wires
set eco_hold_margin $hold_margin
set eco_setup_margin 0

# Delay cell put in front of an endpoint that misses hold, at most twice. An
# endpoint needs this much setup slack, in ps, before it gets one.
set eco_delay_cell HB1xp67_ASAP7_75t_R
set eco_delay_rounds 2
set eco_setup_reserve 60

# Most cells the round may add, resize or move
set eco_cell_limit 150
