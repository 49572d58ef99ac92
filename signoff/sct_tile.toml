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
