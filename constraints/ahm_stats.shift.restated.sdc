# ahm_stats, shift mode: port budgets restated from the top's layout (ps)

# The scan outputs end on the top's lockup latches, which open on the falling
# edge. Measured plus 10 ps, rounded up.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# outputs
set_output_delay {*}$outside -max 4950 [get_ports scan_out*]
