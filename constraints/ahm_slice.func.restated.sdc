# ahm_slice, functional mode: port budgets restated from the top's layout (ps)

# The top's registers for these ports stand away from the slice,
# behind repeaters, where the timing budgets document had assumed them beside
# it. Each budget below is the latest arrival that flat timing of the top
# measures at the port, plus 10 ps, rounded up to 10 ps. The layouts were
# built against the 150 ps of the first file, and every revision is signed
# off against these.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# inputs
set_input_delay {*}$outside -max 180 [get_ports cfg_subband_width*]
set_input_delay {*}$outside -max 440 [get_ports lane_antenna*]
set_input_delay {*}$outside -max 170 [get_ports lane_beat]
set_input_delay {*}$outside -max 450 [get_ports lane_clip*]
set_input_delay {*}$outside -max 450 [get_ports lane_i*]
set_input_delay {*}$outside -max 390 [get_ports lane_null*]
set_input_delay {*}$outside -max 460 [get_ports lane_q*]
set_input_delay {*}$outside -max 230 [get_ports lane_ref*]
set_input_delay {*}$outside -max 170 [get_ports lane_slot_end]
set_input_delay {*}$outside -max 430 [get_ports lane_valid*]
set_input_delay {*}$outside -max 190 [get_ports rb_req]
set_input_delay {*}$outside -max 190 [get_ports rst_n]
set_input_delay {*}$outside -max 550 [get_ports scan_in*]

# outputs
set_output_delay {*}$outside -max 420 [get_ports rb_data*]
set_output_delay {*}$outside -max 360 [get_ports rb_epoch*]
set_output_delay {*}$outside -max 290 [get_ports rb_last]
set_output_delay {*}$outside -max 290 [get_ports rb_valid]
set_output_delay {*}$outside -max 390 [get_ports scan_out*]
set_output_delay {*}$outside -max 340 [get_ports stat_drop_count*]
set_output_delay {*}$outside -max 330 [get_ports stat_hazard_count*]
set_output_delay {*}$outside -max 320 [get_ports stat_ready]
