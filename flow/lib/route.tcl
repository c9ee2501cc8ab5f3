# Routing stage

source $::env(FLOW_LIB)/common.tcl

load_stage cts
routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$top_routing_layer $routing_adjustment

free_delay_cells

global_route -congestion_report_file $build/reports/route.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $build/reports/route.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $top_routing_layer

# Fill of each threshold flavour, since a gap takes the implant of its neighbours
set fillers {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose

estimate_parasitics -global_routing
report_stage route
save_stage route
