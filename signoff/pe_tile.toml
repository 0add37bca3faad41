include = "signoff/pe_tile.limits.toml"
design = "designs/pe_tile.json"

[vars]
tile_work = "build/pe_tile"

[files]
synth = "$tile_work/results/asap7/pe_tile/base/1_2_yosys.v"
odb = "$tile_work/results/asap7/pe_tile/base/6_final.odb"
gds = "$tile_work/results/asap7/pe_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/pe_tile/pe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pe_tile/pe_tile_shift.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.03, 0.4]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# chains, context and stall arrive later than the streams, and the reset later still
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.03, 0.6]

[[timing.port]]
name = "ctx_*"
modes = ["func"]
input_ns = [-0.03, 0.6]

[[timing.port]]
name = "stall"
modes = ["func"]
input_ns = [-0.03, 0.6]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [-0.03, 0.65]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.03, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode bypasses the reset synchronizers at the array, and the tile has none, since its reset arrives from a register of the array; the port is kept so that the tile has the array's scan controls"

[power]
workload = "test=workload"

# the committed hand-off views (views/pe_tile, written by make views-tile) equal the ones this build gives
[[rebuilt]]
committed = "views/pe_tile/pe_tile.lef"
built = "build/handoff/pe_tile/pe_tile.lef"

[[rebuilt]]
committed = "views/pe_tile/pe_tile_slow.lib"
built = "build/handoff/pe_tile/pe_tile_slow.lib"

[[rebuilt]]
committed = "views/pe_tile/pe_tile_typical.lib"
built = "build/handoff/pe_tile/pe_tile_typical.lib"

[[rebuilt]]
committed = "views/pe_tile/pe_tile_fast.lib"
built = "build/handoff/pe_tile/pe_tile_fast.lib"

[[rebuilt]]
committed = "views/pe_tile/pe_tile_slow_min.lib"
built = "build/handoff/pe_tile/pe_tile_slow_min.lib"

[[rebuilt]]
committed = "views/pe_tile/pe_tile_typical_min.lib"
built = "build/handoff/pe_tile/pe_tile_typical_min.lib"

[[rebuilt]]
committed = "views/pe_tile/pe_tile_fast_min.lib"
built = "build/handoff/pe_tile/pe_tile_fast_min.lib"

[[fault]]
name = "scan_hop_swapped"
build = "python3 tests/faults/scan_reorder.py build/pe_tile/results/asap7/pe_tile/base/6_final.v build/pe_tile/results/asap7/pe_tile/base/scan_chains.txt 1 300"
command = "make scan-sim"
says = "FAIL chain 1: flop 300 is"
needs = ["build/pe_tile/results/asap7/pe_tile/base/6_final.v"]

[[fault]]
name = "result_valid_without_reset"
patch = "tests/faults/tile_valid_reset.patch"
command = "make reset-check"
says = "control outputs unknown at the end of a minimum-length reset"

[[fault]]
name = "stage_two_overloaded"
build = "python3 tests/faults/spef_load.py build/pe_tile/results/asap7/pe_tile/base/6_final.spef 'g_lane[0].u_lane.s1_b[3]/QN' 60"
command = "make stage-slack"
says = "S2 has negative slack"
needs = ["build/pe_tile/results/asap7/pe_tile/base/6_final.odb", "build/pe_tile/results/asap7/pe_tile/base/6_final.spef"]

[[fault]]
name = "lvt_cells_made_slvt"
build = "openroad -python -no_splash -exit tests/faults/slvt_swap.py build/pe_tile/results/asap7/pe_tile/base/6_final.odb"
command = "make cell-mix"
says = "SLVT share"
needs = ["build/pe_tile/results/asap7/pe_tile/base/6_final.odb"]

# the check runs on the development build's placement, because floorplan-check itself first rebuilds the tile
# through global placement under build/ci
[[fault]]
name = "tile_routed_on_m6"
patch = "tests/faults/tile_route_m6.patch"
command = "make -o ci-tile floorplan-check CI_TILE=build/pe_tile"
says = "setting MAX_ROUTING_LAYER is M6 (wanted M5)"
needs = ["build/pe_tile/results/asap7/pe_tile/base/3_3_place_gp.odb"]
