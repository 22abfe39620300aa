# Carnotite-PHMM top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000                  # twice the top's own estimate of 15,000

[[corner]]
name = "SS"                    # 0.63 V, 100 C
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2.2              # the top's share of 3% per rail; the tile has 0.8%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 5.0
macro_mw.fakeram7_64x256 = 7.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0667             # 937.5 MHz
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 5.0                # 200 MHz
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.032]

[[timing.port]]
name = ["pulse_*"]
modes = ["func"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

[[timing.port]]
name = ["score_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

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

[[goal]]
figure = "bench_window_cycles"  # mean cycles per job in the sustained workload
max = 268                       # 256 to score, at most 12 to change windows

[[goal]]
figure = "die_area_um2"         # sixteen tiles at 62%, channels and the spine, fixed at RTL freeze
max = 216400
