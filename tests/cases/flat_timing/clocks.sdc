# Self-test input for flat_timing: the two clocks of sct_top_tiles.v and nothing else (units ps)
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
