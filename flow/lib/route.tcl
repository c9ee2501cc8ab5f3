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

# Legalization after repair moves cells. The incremental session routes the
# nets of every moved cell again, so that the detailed router starts from
# guides at their new places.
set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental
detailed_placement

set moved 0
set moved_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    incr moved
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend moved_nets [$net getName]
        }
    }
}
global_route -end_incremental
puts "route: legalization moved $moved cells, [llength [lsort -unique $moved_nets]] nets routed again"

detailed_route -output_drc $build/reports/route.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $top_routing_layer

filler_placement [filler_cells]
check_placement -verbose

estimate_parasitics -global_routing
report_stage route
save_stage route
