# Markdorf-SCT control top: the specification's limits for the top level.
kind = "block"
kit = "asap7"
cells = 26000                      # twice the top's own logic estimate of 13,000 cells

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "M7"                   # the top routes on M1 to M7

[power]
macro_mw = { fakeram_256x64 = 4.0 }   # SRAM power for IR analysis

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

# link streams, west edge, to the abutting die-to-die adapter
[[timing.port]]
name = "lk*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# challenge input from the cluster controller across the die
[[timing.port]]
name = "chl_*"
modes = ["func"]
input_ns = [0.0, 0.55]

# round sums to the cluster controller across the die
[[timing.port]]
name = "rsum_*"
modes = ["func"]
output_ns = [0.0, 0.55]
load_ff = 10.0

# ring ports, 1.8 ns of the 4 ns ring period
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.8]

# every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# one pair of each table per cycle in either pass
[[goal]]
figure = "bench_pair_cycles"
max = 1.0
