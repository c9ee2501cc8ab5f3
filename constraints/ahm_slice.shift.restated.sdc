# ahm_slice, shift mode: port budgets restated from the top's layout (ps)

# The scan inputs of u_slice0 come from the top's own scan ports, whose 3 ns
# budget the wire to the slice adds to. Measured plus 10 ps, rounded up.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# inputs
set_input_delay {*}$outside -max 3240 [get_ports scan_in*]
