# Statistics partition settings

# Floorplan
set site asap7sc7p5t
set utilization 0.56
set core_margin 1.08
# Rows beside a macro need 14 um or more to get a tap, so the macros stand
# this far apart along the north edge, halos included.
set macro_gap 17.0

# Rows stop this far from a macro. The x halo keeps the M4 pin edge reachable.
set macro_halo {1.5 1.08}

# Power grid
# Straps as {layer width pitch offset}; the M5 straps cross the macros and meet
# their M4 supply pins.
set power_straps {
    {M5 0.12 5.4 0.3}
    {M6 0.288 5.4 0.513}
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
