# Sign-off limits of the top level, from the specification.
kind = "block"
kit = "asap7"
cells = 20000                      # twice the estimate of 10,000 for the top's own logic

[limits]
ir_drop_pct = 1.0                  # the top's share of the 3% budget; each partition has 2%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0                   # configuration ring, 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Port budgets in the functional mode. The handshake signal that runs against
# an interface's data takes that interface's budget.
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "alarm*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

# Drivers and loads of every port in every mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_samples_per_cycle"   # FIGURE samples_per_cycle from the workload run
min = 8.0

[[goal]]
figure = "bench_stats_pass_cycles"   # FIGURE stats_pass_cycles from the workload run, at the carrier's load
max = 40000

[[goal]]
figure = "die_area_um2"               # outline set at RTL freeze: die 953.478 x 171.450 um
max = 163474.0
