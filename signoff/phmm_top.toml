include = "signoff/phmm_top.limits.toml"
design = "designs/phmm_top.json"

[files]
synth = "build/phmm_top/synth/phmm_top.v"
def = "build/phmm_top/final.def"
gds = "build/phmm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/phmm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phmm_top.shift.sdc"]

# memories, timed by the kit's typical views
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

# the hardened tile
[[macro]]
name = "phmm_tile"
lef = "build/phmm_tile/views/phmm_tile.lef"
gds = "build/phmm_tile/final.gds"
lib = { slow = "build/phmm_tile/views/phmm_tile_slow.lib", typical = "build/phmm_tile/views/phmm_tile_typical.lib", fast = "build/phmm_tile/views/phmm_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains after placement, through the tiles' scan inputs, which the RTL ties to 0; with scan_en at 0 a tile reads its scan inputs nowhere but on its scan flops' SI pins, as the tile's own equivalence check with scan_en at 0 shows, so they are held at 0 here"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through the two plain flip-flops of phmm_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in test mode the scan bypass of phmm_reset_sync takes both resets straight from their pins, which the tester drives in step with the clocks"

# APB and core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb*request_q*", "u_apb*acknowledge_q*", "u_apb*core_ready_q*", "u_apb*error_toggle_q*", "u_apb*error_seen_q*", "u_clock_reset*u_apb_reset*sync_q*"]
reason = "the commit request and its acknowledge are toggles, core_ready is a level, each error kind a toggle with its return toggle, and the APB reset a level, each through phmm_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_apb*commit_pulse_q*", "u_apb*commit_trans_q*"]
reason = "the core reads the committed set only under apply_request, which comes from u_request_sync, and the set changes only on an accepted commit or an APB reset. An APB reset loads the reset values at the first apb_clk edge after the synchronized reset rises, whatever the core is doing, and the core copies again until a copy is clean. A commit accepted just before CORE_READY falls can land in a core reset or its reload, which never acknowledges it, so the core copies the set again before the first job. Both cases hold for an apb_clk period of 2 to 15 clk periods with the one-period maximum delay from apb_clk to clk met (specification, Resets)"

[power]
mode = "func"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the layout's scan stitch puts a lockup latch on each side of the apb_clk segment of four chains, so that shift data crosses between the clocks on the falling edge; they pass data only while their clock is low"

# word addresses
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB registers are 32-bit words at word-aligned addresses, as the interface description's register map gives them, so the two low address bits are not decoded"
