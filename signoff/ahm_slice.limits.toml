# Sign-off limits of the slice partition, from the specification.
kind = "block"
kit = "asap7"
cells = 48000                      # twice the estimate of 24,000

[limits]
ir_drop_pct = 2.0                  # the slice's share of the 3% budget; the top has 1%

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
figure = "die_area_um2"               # outline set at RTL freeze: die 199.962 x 133.920 um
max = 26779.0
