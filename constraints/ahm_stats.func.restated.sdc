# ahm_stats, functional mode: port budgets restated from the top's layout (ps)

# The top's registers for these ports stand away from the partition, behind
# repeaters, where the timing budgets document had assumed them beside it.
# Each budget below is the latest arrival that flat timing of the top
# measures at the port, plus 10 ps, rounded up to 10 ps. The layout was built
# against the 150 ps of the first file, and is signed off against these.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# inputs
set_input_delay {*}$outside -max 430 [get_ports cfg_metric_mask*]
set_input_delay {*}$outside -max 420 [get_ports cfg_outlier_floor*]
set_input_delay {*}$outside -max 460 [get_ports cfg_outlier_mult*]
set_input_delay {*}$outside -max 370 [get_ports cfg_swap]
set_input_delay {*}$outside -max 430 [get_ports cfg_swap_epoch*]
set_input_delay {*}$outside -max 490 [get_ports rb0_data*]
set_input_delay {*}$outside -max 450 [get_ports rb0_epoch*]
set_input_delay {*}$outside -max 400 [get_ports rb0_last*]
set_input_delay {*}$outside -max 390 [get_ports rb0_valid*]
set_input_delay {*}$outside -max 510 [get_ports rb1_data*]
set_input_delay {*}$outside -max 320 [get_ports rb1_epoch*]
set_input_delay {*}$outside -max 380 [get_ports rb1_last*]
set_input_delay {*}$outside -max 360 [get_ports rb1_valid*]
set_input_delay {*}$outside -max 430 [get_ports rb2_data*]
set_input_delay {*}$outside -max 320 [get_ports rb2_epoch*]
set_input_delay {*}$outside -max 290 [get_ports rb2_last*]
set_input_delay {*}$outside -max 280 [get_ports rb2_valid*]
set_input_delay {*}$outside -max 340 [get_ports rb3_data*]
set_input_delay {*}$outside -max 380 [get_ports scan_in*]

# outputs
set_output_delay {*}$outside -max 340 [get_ports rb_req]
set_output_delay {*}$outside -max 310 [get_ports rb_req_epoch*]
set_output_delay {*}$outside -max 230 [get_ports res_tvalid]
set_output_delay {*}$outside -max 420 [get_ports scan_out*]
