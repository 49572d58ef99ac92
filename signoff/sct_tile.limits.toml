# Markdorf-SCT tile: the specification's limits for the hardened tile.
# Port budgets of this partition follow the top's paths and stand in the
# project's own configuration.
kind = "block"
kit = "asap7"
cells = 52000                      # twice the tile estimate of 26,000 cells

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "M6"                   # tiles route on M1 to M6

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# ring clock, functional mode
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# one pair of each table per cycle in either pass
[[goal]]
figure = "bench_pair_cycles"
max = 1.0
