include = "signoff/phmm_tile.limits.toml"
design = "designs/phmm_tile.json"

[files]
synth = "build/phmm_tile/synth/phmm_tile.v"
def = "build/phmm_tile/final.def"
gds = "build/phmm_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/phmm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phmm_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains after placement"

# port budgets against the spine, as derived in the tile's functional constraints
[[timing.port]]
name = ["rst_n", "tile_id*", "bc_*", "rt_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
