# Sign-off limits of the statistics partition, from the specification.
kind = "block"
kit = "asap7"
cells = 40000                      # twice the estimate of 20,000 at 16 median comparators

[limits]
ir_drop_pct = 2.0                  # the partition's share of the 3% budget; the top has 1%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943                  # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"               # outline set at RTL freeze: die 79.434 x 79.110 um
max = 6284.1
