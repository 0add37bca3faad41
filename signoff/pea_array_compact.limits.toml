# pea_array_compact: the derivative of the pea_array top with each context SRAM built from two 256x64 halves,
# from the specification of Bridle-PEA; every limit of pea_array holds, and the outline is smaller.
kind = "block"
kit = "asap7"
cells = 24000                  # twice the top's own estimate of 12,000 cells; each tile counts as one

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% static drop; the tile has 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0 }     # each half of a context SRAM at 1.0 GHz, counted as a whole context SRAM: the kit draws the same energy per access for 256x64 as for 256x128

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "row_in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "row_out_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "array_stall"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_cmac_per_tile_cycle"    # FIGURE cmac_per_tile_cycle: complex MACs per tile per cycle, sustained
min = 1.0

[[goal]]
figure = "bench_tile_latency_cycles"    # FIGURE tile_latency_cycles: worst over every tile instance and both modes
max = 9

[[goal]]
figure = "bench_context_latency_cycles" # FIGURE context_latency_cycles: worst over every tile instance
max = 6

[[goal]]
figure = "die_area_um2"                 # 1.2:1 outline with a 57.98 um north strip over the 289.15 um grid: about 428.5 x 357.1 um (153,000 um2)
max = 155000
