include = "signoff/sct_tile.limits.toml"
design = "designs/sct_tile.json"

[files]
synth = "build/sct_tile/synth.v"
odb = "build/sct_tile/final.odb"
gds = "build/sct_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sct_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sct_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into eight chains after placement"

# Port budgets of the tile, each a share of a register-to-register path of
# the top; the derivation stands in the tile's functional SDC.
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "chl_*"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "ps_*"
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "ring_id*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 3.0]

# scan shift at 100 MHz: 3 ns of the 10 ns period outside the tile
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
