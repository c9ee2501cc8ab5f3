# Routing stage

source $::env(FLOW_LIB)/common.tcl

load_stage cts
routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$top_routing_layer $routing_adjustment

global_route -congestion_report_file $build/reports/route.congestion.rpt
constraints_on_wires estimate_parasitics -global_routing
free_delay_cells

repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $build/reports/route.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $top_routing_layer

filler_placement [filler_cells]
check_placement -verbose

estimate_parasitics -global_routing
report_stage route
save_stage route
