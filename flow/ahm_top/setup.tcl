# Top settings

# Floorplan
set site asap7sc7p5t
set core_margin 1.08
# Channels between partitions may be 10 um at most.
set channel 9.99
set north_strip 20.0
set south_strip 15.0
# The end bands hold the lane ports and crossbar (west) and the result ports
# (east). Beside a partition a row piece needs 14 um for a tap, halo included.
set west_band 16.0
set east_band 16.0

# The lane port stays within this distance of the west edge of the core.
set lane_port_reach 80.0

# Rows stop this far from a partition.
set macro_halo {1.0 1.08}

# Power grid
# Straps as {layer width pitch offset}. The strips get M5 and M6 straps like a
# partition; the M7 straps run over the whole die and meet the partitions' M6
# supply pins.
set power_straps {
    {M5 0.12 5.4 0.3}
    {M6 0.288 5.4 0.513}
    {M7 0.544 10.8 2.0}
}
set supply_pin_layer M7
set macro_grid_layers {M6 M7}
# Straps keep this far (um) in x from the macros' signal pins (see pdn.tcl)
set strap_pin_clearance 0.1
# The tool's V6 arrays put cuts 34 nm apart where the kit's deck wants 45, so
# the M6 to M7 vias get a pitch of 78 nm, in the macro grid too.
set via_cut_pitch {M6-M7 0.078}
set tap_distance 25

# Routing layers
set min_routing_layer M2
set min_clock_layer M4
set top_routing_layer M7

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Scan
# Chains never mix clocks, so chain 7 takes the ring_clk flops alone and the
# top's clk flops join chains 0 to 6 behind the partitions.
set scan_chains 8
# The synchronizers' stages keep their asynchronous reset, and the kit has
# no scan flop with one, so they stay out of the chains: 50 flops, whose
# inputs and outputs are tested only through the logic around them.
set scan_exclude {*_sync.stage*}
set scan_domains {clk {0 1 2 3 4 5 6} ring_clk {7}}

# Placement
set place_density 0.5

# Timing repair
# Hold repair keeps 30 ps in hand. Input ports are timed from the registers'
# mean clock arrival, which sign-off takes at each corner alone and layout over
# both corners at once, and the lane port registers clocked latest missed hold
# by 10 ps at sign-off with 10 ps kept here. The partitions' views also read
# hold a few ps better than flat timing does.
set hold_margin 30

# Routing
set routing_adjustment 0.25
