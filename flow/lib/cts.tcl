# Clock tree stage

source $::env(FLOW_LIB)/common.tcl

load_stage spares
routing_layers
source $flow_dir/clock.tcl

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]

# Port delays follow the tree from here on
set ::clock_tree_built 1
constraints_on_wires estimate_parasitics -placement
free_delay_cells

repair_clock_nets
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $build/reports/cts.skew.rpt
report_stage cts
save_stage cts
