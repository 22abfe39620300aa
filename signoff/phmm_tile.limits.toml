# Carnotite-PHMM tile (hardened, sixteen instances): the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                  # twice the tile's estimate of 26,000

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
ir_drop_pct = 0.8              # the tile's share of 3% per rail; the top has 2.2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0667             # 937.5 MHz
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.032]

[[goal]]
figure = "die_area_um2"         # the outline at 62% utilization of the scan netlist, fixed at RTL freeze
max = 8125
