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

# record bits that the tile does not use
[[allow]]
what = "unread_input"
names = ["bc_data[202]", "bc_data[203]", "bc_data[204]", "bc_data[205]", "bc_data[206]", "bc_data[207]",
         "bc_data[218]", "bc_data[219]", "bc_data[220]", "bc_data[221]", "bc_data[222]", "bc_data[223]",
         "bc_data[234]", "bc_data[235]", "bc_data[236]", "bc_data[237]", "bc_data[238]", "bc_data[239]",
         "bc_data[250]", "bc_data[251]", "bc_data[252]", "bc_data[253]", "bc_data[254]", "bc_data[255]",
         "bc_data[266]", "bc_data[267]", "bc_data[268]", "bc_data[269]", "bc_data[270]", "bc_data[271]",
         "bc_data[286]", "bc_data[287]", "bc_data[288]", "bc_data[289]", "bc_data[290]", "bc_data[291]",
         "bc_data[292]", "bc_data[293]", "bc_data[294]", "bc_data[295]", "bc_data[296]", "bc_data[297]",
         "bc_data[298]", "bc_data[299]", "bc_data[300]", "bc_data[301]", "bc_data[302]", "bc_data[303]",
         "bc_data[304]", "bc_data[305]", "bc_data[306]", "bc_data[307]", "bc_data[308]", "bc_data[309]",
         "bc_data[310]", "bc_data[311]", "bc_data[312]", "bc_data[313]", "bc_data[314]", "bc_data[315]",
         "bc_data[316]", "bc_data[317]", "bc_data[318]", "bc_data[319]"]
reason = "a tile takes type, base and the 6-bit position of its descriptor, so bits 6 to 11 of each 16-bit descriptor (the present bit and spare bits) carry nothing that it needs, and the record's bits 286 to 319 are spare. The synthesized netlist still connects those bits of descriptors 0 to 2 to its selection logic; why it keeps them was not traced"
