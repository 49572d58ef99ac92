include = "signoff/sct_top.limits.toml"
design = "designs/sct_top.json"

[files]
synth = "build/sct_top/synth.v"
odb = "build/sct_top/final.odb"
gds = "build/sct_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sct_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sct_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "sct_tile"
lef = "build/sct_tile/views/sct_tile.lef"
gds = "build/sct_tile/final.gds"
lib = { slow = "build/sct_tile/views/sct_tile_ss.lib", typical = "build/sct_tile/views/sct_tile_tt.lib", fast = "build/sct_tile/views/sct_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# Scan ports in functional mode: scan_en holds the chains still, and the
# chip's test controller sits beside the south edge.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]

# scan shift at 100 MHz: 3 ns of the 10 ns period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
