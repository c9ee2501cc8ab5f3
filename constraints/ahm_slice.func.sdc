# ahm_slice, functional mode (ps, fF)

# clk
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank macros have a typical Liberty view only, so they take twice the
# derate of the cells at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan enable is held low in functional operation; shift paths are timed in
# the shift mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port meets a register of the top beside the outline. The budgets
# are derived in the timing budgets document.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget 150
set output_budget 150

# lanes, configuration and status, north edge
set north_inputs [get_ports {lane_* cfg_*}]
set_input_delay {*}$outside -max $input_budget $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $output_budget [get_ports stat_*]
set_output_delay {*}$outside -min 0 [get_ports stat_*]

# readback, south edge
set_input_delay {*}$outside -max $input_budget [get_ports rb_req*]
set_input_delay {*}$outside -min 0 [get_ports rb_req*]
set south_outputs [get_ports {rb_valid rb_data* rb_last rb_epoch*}]
set_output_delay {*}$outside -max $output_budget $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# synchronous reset from the top's reset pipeline
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max $input_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
