# pe_tile: the hardened four-PE tile, from the specification of Bridle-PEA.
# Port budgets of the tile are set by the project's own configuration.
kind = "block"
kit = "asap7"
cells = 48000                  # twice the tile's estimate of 24,000 cells

[limits]
ir_drop_pct = 0.5              # the tile's share of the 3% static drop; the top has 2.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_cmac_per_tile_cycle"    # FIGURE cmac_per_tile_cycle: complex MACs per tile per cycle, sustained
min = 1.0

[[goal]]
figure = "bench_tile_latency_cycles"    # FIGURE tile_latency_cycles: input pins to output pins, worst of both modes
max = 9

[[goal]]
figure = "die_area_um2"                 # outline fixed at RTL freeze: 64.80 x 64.80 um square (4,199.04 um2) from 62% utilization
max = 4200
