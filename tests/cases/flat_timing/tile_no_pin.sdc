# Self-test input for flat_timing: a tile exception whose pin pattern matches no pin in the tile,
# which the flat run must refuse rather than apply to nothing
set_false_path -hold -from [get_clocks clk] \
  -to [get_pins {u_status_crossing/dst_data*/D u_status_crossing/no_such_register*/D}]
