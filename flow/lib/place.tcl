# Placement stage

source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/scan.tcl

load_stage floorplan
routing_layers

# First placement, for the flop positions that the chains follow
global_placement -density $place_density -skip_io
stitch_scan_chains $scan_chains

# A level may have steps of its own on the first placement
if {[file exists $flow_dir/first_placement.tcl]} {
    source $flow_dir/first_placement.tcl
}

# Every port gets a buffer of its own, which sign-off asks for
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Timing-driven placement from the first one
global_placement -incremental -timing_driven -density $place_density -skip_io
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

detailed_placement
check_placement -verbose
optimize_mirroring

estimate_parasitics -placement
report_stage place
save_stage place
