# Slice partition settings

# Floorplan
set site asap7sc7p5t
set utilization 0.56
set core_margin 1.08
set bank_channel 16.0
# The core height followed the netlist until RTL freeze. It is now held at
# the row count of that synthesis, 488 rows of 0.27 um.
set core_rows 488
# Share of the height beside the macros that goes to the north strip, where the
# lane arithmetic and the update crossbar sit; the south strip holds the readback.
set north_share 0.6

# Rows stop this far from a macro. The x halo keeps the M4 pin edge reachable.
set macro_halo {1.5 1.08}

# Power grid
# Straps as {layer width pitch offset}; the M5 straps cross the macros and meet
# their M4 supply pins. The M5 offset puts every strap 0.26 um clear of the
# eight macros' pin edges (at 0.3, one strap ran over the pin edge of bank 3's
# mirrored SRAM and its vias broke M4.S.2 there).
# The M6 straps are the slice's supply pins. The top's IR analysis feeds the
# slice's whole current into each pin at the slice's centre, from where it
# runs along the pin to the nearest M7 strap of the top, up to 5.4 um away,
# so the pins are twice the top's M6 width (0.288 um gave 1.04% at the top).
set power_straps {
    {M5 0.12 5.4 0.84}
    {M6 0.576 5.4 0.513}
}
set supply_pin_layer M6
set macro_grid_layers {M4 M5}
# Straps keep this far (um) in x from the macros' signal pins (see pdn.tcl)
set strap_pin_clearance 0.1
set tap_distance 25

# Routing layers
set min_routing_layer M2
set min_clock_layer M4
set top_routing_layer M6

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Scan
set scan_chains 8
set scan_exclude {}

# Placement
set place_density 0.62

# Timing repair
# Flat timing across the hierarchy reads hold inside a block a few ps worse
# than the block alone, so the block keeps 10 ps in hand.
set hold_margin 10

# Routing
set routing_adjustment 0.25
