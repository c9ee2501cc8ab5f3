# ahm_top, functional mode (ps, fF)

# clk
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is held low in functional operation; shift paths are timed in
# the shift mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# lanes and reference, west edge
set lanes [get_ports {lane_tdata* lane_tuser* lane_tlast lane_tvalid}]
set_input_delay {*}$core -max 380 $lanes
set_input_delay {*}$core -min 0 $lanes
set_output_delay {*}$core -max 380 [get_ports lane_tready]
set_output_delay {*}$core -min 0 [get_ports lane_tready]
set_input_delay {*}$core -max 470 [get_ports ref_tdata*]
set_input_delay {*}$core -min 0 [get_ports ref_tdata*]

# results and alarms, east edge
set results [get_ports {res_tdata* res_tvalid res_tlast}]
set_output_delay {*}$core -max 425 $results
set_output_delay {*}$core -min 0 $results
set_input_delay {*}$core -max 425 [get_ports res_tready]
set_input_delay {*}$core -min 0 [get_ports res_tready]
set_output_delay {*}$core -max 500 [get_ports alarm*]
set_output_delay {*}$core -min 0 [get_ports alarm*]

# configuration ring, north edge
set_input_delay {*}$ring -max 4000 [get_ports ring_in*]
set_input_delay {*}$ring -min 0 [get_ports ring_in*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# scan chains
# Layout frees scan_en in this mode so that the shift paths get their hold
# repair, so the scan ports are timed here too, with 30% of the period as in
# shift. Chain 7 holds the ring_clk flops alone.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 280 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 280 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# Each lockup latch passes a partition's chain to the top's own flops, which
# may stand 900 um away, in the half period while the clock is low. Only
# shifting uses that path: scan_en is 0 here, so no scan flop takes its SI
# input, as the equivalence proof with scan_en held at 0 shows. The shift mode
# times these paths at its own period. The latches exist from placement on.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
    set_false_path -setup -from $lockup_latches
}

# rst_n asserts asynchronously and reaches only the clears of the reset
# synchronizers, so it is bounded to one clk period and has no hold check. The
# core synchronizer's output, cleared with it, is timed on to the registers
# that close lane_tready and res_tvalid as a clk path from its register.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n reaches only the clears of the ring's reset synchronizers,
# bounded to one ring_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Configuration and status cross between the clocks through two-stage
# synchronizers, with the data held still while the request is high. The
# bound of one clk period lets the data settle before the synchronized
# request can be seen on either side. Between unrelated clocks a hold check
# has no meaning.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
