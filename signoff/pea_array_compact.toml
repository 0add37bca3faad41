# pea_array_compact: pea_array with each context SRAM built from two fakeram_256x64 halves
include = "signoff/pea_array_compact.limits.toml"
design = "designs/pea_array_compact.json"
patience = 4

[vars]
tile_views = "build/pe_tile/views"
top_work = "build/pea_array_compact"

[files]
synth = "$top_work/results/asap7/pea_array_compact/base/1_2_yosys.v"
odb = "$top_work/results/asap7/pea_array_compact/base/6_final.odb"
gds = "$top_work/results/asap7/pea_array_compact/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/pea_array_compact/pea_array_compact_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pea_array_compact/pea_array_compact_shift.sdc"]

# scan and static test controls in func mode, which the specification gives no budget of their own
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "pe_tile"
lef = "$tile_views/pe_tile.lef"
gds = "build/pe_tile/results/asap7/pe_tile/base/6_final.gds"
report = "build/signoff/pe_tile/report.json"
lib = { slow = "$tile_views/pe_tile_slow.lib", fast = "$tile_views/pe_tile_fast.lib", typical = "$tile_views/pe_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a slave tells a transfer from IDLE and BUSY by bit 1 alone, and treats NONSEQ and SEQ alike"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "each reset port enters the two-flop synchronizer of its own domain and is used after it as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request", "u_command.acknowledge"]
reason = "four-phase command handshake: the request enters a two-flop synchronizer in the core domain and the acknowledge one in the fabric domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.running", "u_sequencer.done", "u_status.core_rst_late_n"]
reason = "status levels, running, done and the core reset, each entering a two-flop synchronizer in the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.staging", "u_ahb.seq_body", "u_ahb.seq_repeat", "u_ahb.tail_first", "u_ahb.row_enable",
        "u_ahb.command_commit", "u_ahb.command_start", "u_ahb.command_stop", "u_ahb.commit_address"]
reason = "staging buffer, sequencer settings and command are held from the request's rise to the acknowledge's fall, and the core reads them only under the command strobe that follows the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_command.verdict"]
reason = "the verdict is written with the acknowledge and held with it, and the fabric reads it only after the acknowledge synchronizer"

[power]
# from flow/pea_array/floorplan.py --pairs (make top-power-sources TOP_DESIGN=pea_array_compact)
# bumps at a 50 um pitch for each rail, 16 um pads; each line is one pad,
# given as the crossings of its own rail's M9 and M8 straps under it
sources.VDD = [
    ["M9", 21.800, 11.080], ["M9", 21.800, 21.080], ["M9", 31.800, 11.080], ["M9", 31.800, 21.080],
    ["M9", 21.800, 61.080], ["M9", 21.800, 71.080], ["M9", 31.800, 61.080], ["M9", 31.800, 71.080],
    ["M9", 21.800, 111.080], ["M9", 21.800, 121.080], ["M9", 31.800, 111.080], ["M9", 31.800, 121.080],
    ["M9", 21.800, 161.080], ["M9", 21.800, 171.080], ["M9", 31.800, 161.080], ["M9", 31.800, 171.080],
    ["M9", 21.800, 211.080], ["M9", 21.800, 221.080], ["M9", 31.800, 211.080], ["M9", 31.800, 221.080],
    ["M9", 21.800, 261.080], ["M9", 21.800, 271.080], ["M9", 31.800, 261.080], ["M9", 31.800, 271.080],
    ["M9", 21.800, 311.080], ["M9", 21.800, 321.080], ["M9", 31.800, 311.080], ["M9", 31.800, 321.080],
    ["M9", 71.800, 11.080], ["M9", 71.800, 21.080], ["M9", 81.800, 11.080], ["M9", 81.800, 21.080],
    ["M9", 71.800, 61.080], ["M9", 71.800, 71.080], ["M9", 81.800, 61.080], ["M9", 81.800, 71.080],
    ["M9", 71.800, 111.080], ["M9", 71.800, 121.080], ["M9", 81.800, 111.080], ["M9", 81.800, 121.080],
    ["M9", 71.800, 161.080], ["M9", 71.800, 171.080], ["M9", 81.800, 161.080], ["M9", 81.800, 171.080],
    ["M9", 71.800, 211.080], ["M9", 71.800, 221.080], ["M9", 81.800, 211.080], ["M9", 81.800, 221.080],
    ["M9", 71.800, 261.080], ["M9", 71.800, 271.080], ["M9", 81.800, 261.080], ["M9", 81.800, 271.080],
    ["M9", 71.800, 311.080], ["M9", 71.800, 321.080], ["M9", 81.800, 311.080], ["M9", 81.800, 321.080],
    ["M9", 121.800, 11.080], ["M9", 121.800, 21.080], ["M9", 131.800, 11.080], ["M9", 131.800, 21.080],
    ["M9", 121.800, 61.080], ["M9", 121.800, 71.080], ["M9", 131.800, 61.080], ["M9", 131.800, 71.080],
    ["M9", 121.800, 111.080], ["M9", 121.800, 121.080], ["M9", 131.800, 111.080], ["M9", 131.800, 121.080],
    ["M9", 121.800, 161.080], ["M9", 121.800, 171.080], ["M9", 131.800, 161.080], ["M9", 131.800, 171.080],
    ["M9", 121.800, 211.080], ["M9", 121.800, 221.080], ["M9", 131.800, 211.080], ["M9", 131.800, 221.080],
    ["M9", 121.800, 261.080], ["M9", 121.800, 271.080], ["M9", 131.800, 261.080], ["M9", 131.800, 271.080],
    ["M9", 121.800, 311.080], ["M9", 121.800, 321.080], ["M9", 131.800, 311.080], ["M9", 131.800, 321.080],
    ["M9", 171.800, 11.080], ["M9", 171.800, 21.080], ["M9", 181.800, 11.080], ["M9", 181.800, 21.080],
    ["M9", 171.800, 61.080], ["M9", 171.800, 71.080], ["M9", 181.800, 61.080], ["M9", 181.800, 71.080],
    ["M9", 171.800, 111.080], ["M9", 171.800, 121.080], ["M9", 181.800, 111.080], ["M9", 181.800, 121.080],
    ["M9", 171.800, 161.080], ["M9", 171.800, 171.080], ["M9", 181.800, 161.080], ["M9", 181.800, 171.080],
    ["M9", 171.800, 211.080], ["M9", 171.800, 221.080], ["M9", 181.800, 211.080], ["M9", 181.800, 221.080],
    ["M9", 171.800, 261.080], ["M9", 171.800, 271.080], ["M9", 181.800, 261.080], ["M9", 181.800, 271.080],
    ["M9", 171.800, 311.080], ["M9", 171.800, 321.080], ["M9", 181.800, 311.080], ["M9", 181.800, 321.080],
    ["M9", 221.800, 11.080], ["M9", 221.800, 21.080], ["M9", 231.800, 11.080], ["M9", 231.800, 21.080],
    ["M9", 221.800, 61.080], ["M9", 221.800, 71.080], ["M9", 231.800, 61.080], ["M9", 231.800, 71.080],
    ["M9", 221.800, 111.080], ["M9", 221.800, 121.080], ["M9", 231.800, 111.080], ["M9", 231.800, 121.080],
    ["M9", 221.800, 161.080], ["M9", 221.800, 171.080], ["M9", 231.800, 161.080], ["M9", 231.800, 171.080],
    ["M9", 221.800, 211.080], ["M9", 221.800, 221.080], ["M9", 231.800, 211.080], ["M9", 231.800, 221.080],
    ["M9", 221.800, 261.080], ["M9", 221.800, 271.080], ["M9", 231.800, 261.080], ["M9", 231.800, 271.080],
    ["M9", 221.800, 311.080], ["M9", 221.800, 321.080], ["M9", 231.800, 311.080], ["M9", 231.800, 321.080],
    ["M9", 271.800, 11.080], ["M9", 271.800, 21.080], ["M9", 281.800, 11.080], ["M9", 281.800, 21.080],
    ["M9", 271.800, 61.080], ["M9", 271.800, 71.080], ["M9", 281.800, 61.080], ["M9", 281.800, 71.080],
    ["M9", 271.800, 111.080], ["M9", 271.800, 121.080], ["M9", 281.800, 111.080], ["M9", 281.800, 121.080],
    ["M9", 271.800, 161.080], ["M9", 271.800, 171.080], ["M9", 281.800, 161.080], ["M9", 281.800, 171.080],
    ["M9", 271.800, 211.080], ["M9", 271.800, 221.080], ["M9", 281.800, 211.080], ["M9", 281.800, 221.080],
    ["M9", 271.800, 261.080], ["M9", 271.800, 271.080], ["M9", 281.800, 261.080], ["M9", 281.800, 271.080],
    ["M9", 271.800, 311.080], ["M9", 271.800, 321.080], ["M9", 281.800, 311.080], ["M9", 281.800, 321.080],
    ["M9", 321.800, 11.080], ["M9", 321.800, 21.080], ["M9", 331.800, 11.080], ["M9", 331.800, 21.080],
    ["M9", 321.800, 61.080], ["M9", 321.800, 71.080], ["M9", 331.800, 61.080], ["M9", 331.800, 71.080],
    ["M9", 321.800, 111.080], ["M9", 321.800, 121.080], ["M9", 331.800, 111.080], ["M9", 331.800, 121.080],
    ["M9", 321.800, 161.080], ["M9", 321.800, 171.080], ["M9", 331.800, 161.080], ["M9", 331.800, 171.080],
    ["M9", 321.800, 211.080], ["M9", 321.800, 221.080], ["M9", 331.800, 211.080], ["M9", 331.800, 221.080],
    ["M9", 321.800, 261.080], ["M9", 321.800, 271.080], ["M9", 331.800, 261.080], ["M9", 331.800, 271.080],
    ["M9", 321.800, 311.080], ["M9", 321.800, 321.080], ["M9", 331.800, 311.080], ["M9", 331.800, 321.080],
    ["M9", 371.800, 11.080], ["M9", 371.800, 21.080], ["M9", 381.800, 11.080], ["M9", 381.800, 21.080],
    ["M9", 371.800, 61.080], ["M9", 371.800, 71.080], ["M9", 381.800, 61.080], ["M9", 381.800, 71.080],
    ["M9", 371.800, 111.080], ["M9", 371.800, 121.080], ["M9", 381.800, 111.080], ["M9", 381.800, 121.080],
    ["M9", 371.800, 161.080], ["M9", 371.800, 171.080], ["M9", 381.800, 161.080], ["M9", 381.800, 171.080],
    ["M9", 371.800, 211.080], ["M9", 371.800, 221.080], ["M9", 381.800, 211.080], ["M9", 381.800, 221.080],
    ["M9", 371.800, 261.080], ["M9", 371.800, 271.080], ["M9", 381.800, 261.080], ["M9", 381.800, 271.080],
    ["M9", 371.800, 311.080], ["M9", 371.800, 321.080], ["M9", 381.800, 311.080], ["M9", 381.800, 321.080],
]
sources.VSS = [
    ["M9", 46.800, 36.080], ["M9", 46.800, 46.080], ["M9", 56.800, 36.080], ["M9", 56.800, 46.080],
    ["M9", 46.800, 86.080], ["M9", 46.800, 96.080], ["M9", 56.800, 86.080], ["M9", 56.800, 96.080],
    ["M9", 46.800, 136.080], ["M9", 46.800, 146.080], ["M9", 56.800, 136.080], ["M9", 56.800, 146.080],
    ["M9", 46.800, 186.080], ["M9", 46.800, 196.080], ["M9", 56.800, 186.080], ["M9", 56.800, 196.080],
    ["M9", 46.800, 236.080], ["M9", 46.800, 246.080], ["M9", 56.800, 236.080], ["M9", 56.800, 246.080],
    ["M9", 46.800, 286.080], ["M9", 46.800, 296.080], ["M9", 56.800, 286.080], ["M9", 56.800, 296.080],
    ["M9", 46.800, 336.080], ["M9", 46.800, 346.080], ["M9", 56.800, 336.080], ["M9", 56.800, 346.080],
    ["M9", 96.800, 36.080], ["M9", 96.800, 46.080], ["M9", 106.800, 36.080], ["M9", 106.800, 46.080],
    ["M9", 96.800, 86.080], ["M9", 96.800, 96.080], ["M9", 106.800, 86.080], ["M9", 106.800, 96.080],
    ["M9", 96.800, 136.080], ["M9", 96.800, 146.080], ["M9", 106.800, 136.080], ["M9", 106.800, 146.080],
    ["M9", 96.800, 186.080], ["M9", 96.800, 196.080], ["M9", 106.800, 186.080], ["M9", 106.800, 196.080],
    ["M9", 96.800, 236.080], ["M9", 96.800, 246.080], ["M9", 106.800, 236.080], ["M9", 106.800, 246.080],
    ["M9", 96.800, 286.080], ["M9", 96.800, 296.080], ["M9", 106.800, 286.080], ["M9", 106.800, 296.080],
    ["M9", 96.800, 336.080], ["M9", 96.800, 346.080], ["M9", 106.800, 336.080], ["M9", 106.800, 346.080],
    ["M9", 146.800, 36.080], ["M9", 146.800, 46.080], ["M9", 156.800, 36.080], ["M9", 156.800, 46.080],
    ["M9", 146.800, 86.080], ["M9", 146.800, 96.080], ["M9", 156.800, 86.080], ["M9", 156.800, 96.080],
    ["M9", 146.800, 136.080], ["M9", 146.800, 146.080], ["M9", 156.800, 136.080], ["M9", 156.800, 146.080],
    ["M9", 146.800, 186.080], ["M9", 146.800, 196.080], ["M9", 156.800, 186.080], ["M9", 156.800, 196.080],
    ["M9", 146.800, 236.080], ["M9", 146.800, 246.080], ["M9", 156.800, 236.080], ["M9", 156.800, 246.080],
    ["M9", 146.800, 286.080], ["M9", 146.800, 296.080], ["M9", 156.800, 286.080], ["M9", 156.800, 296.080],
    ["M9", 146.800, 336.080], ["M9", 146.800, 346.080], ["M9", 156.800, 336.080], ["M9", 156.800, 346.080],
    ["M9", 196.800, 36.080], ["M9", 196.800, 46.080], ["M9", 206.800, 36.080], ["M9", 206.800, 46.080],
    ["M9", 196.800, 86.080], ["M9", 196.800, 96.080], ["M9", 206.800, 86.080], ["M9", 206.800, 96.080],
    ["M9", 196.800, 136.080], ["M9", 196.800, 146.080], ["M9", 206.800, 136.080], ["M9", 206.800, 146.080],
    ["M9", 196.800, 186.080], ["M9", 196.800, 196.080], ["M9", 206.800, 186.080], ["M9", 206.800, 196.080],
    ["M9", 196.800, 236.080], ["M9", 196.800, 246.080], ["M9", 206.800, 236.080], ["M9", 206.800, 246.080],
    ["M9", 196.800, 286.080], ["M9", 196.800, 296.080], ["M9", 206.800, 286.080], ["M9", 206.800, 296.080],
    ["M9", 196.800, 336.080], ["M9", 196.800, 346.080], ["M9", 206.800, 336.080], ["M9", 206.800, 346.080],
    ["M9", 246.800, 36.080], ["M9", 246.800, 46.080], ["M9", 256.800, 36.080], ["M9", 256.800, 46.080],
    ["M9", 246.800, 86.080], ["M9", 246.800, 96.080], ["M9", 256.800, 86.080], ["M9", 256.800, 96.080],
    ["M9", 246.800, 136.080], ["M9", 246.800, 146.080], ["M9", 256.800, 136.080], ["M9", 256.800, 146.080],
    ["M9", 246.800, 186.080], ["M9", 246.800, 196.080], ["M9", 256.800, 186.080], ["M9", 256.800, 196.080],
    ["M9", 246.800, 236.080], ["M9", 246.800, 246.080], ["M9", 256.800, 236.080], ["M9", 256.800, 246.080],
    ["M9", 246.800, 286.080], ["M9", 246.800, 296.080], ["M9", 256.800, 286.080], ["M9", 256.800, 296.080],
    ["M9", 246.800, 336.080], ["M9", 246.800, 346.080], ["M9", 256.800, 336.080], ["M9", 256.800, 346.080],
    ["M9", 296.800, 36.080], ["M9", 296.800, 46.080], ["M9", 306.800, 36.080], ["M9", 306.800, 46.080],
    ["M9", 296.800, 86.080], ["M9", 296.800, 96.080], ["M9", 306.800, 86.080], ["M9", 306.800, 96.080],
    ["M9", 296.800, 136.080], ["M9", 296.800, 146.080], ["M9", 306.800, 136.080], ["M9", 306.800, 146.080],
    ["M9", 296.800, 186.080], ["M9", 296.800, 196.080], ["M9", 306.800, 186.080], ["M9", 306.800, 196.080],
    ["M9", 296.800, 236.080], ["M9", 296.800, 246.080], ["M9", 306.800, 236.080], ["M9", 306.800, 246.080],
    ["M9", 296.800, 286.080], ["M9", 296.800, 296.080], ["M9", 306.800, 286.080], ["M9", 306.800, 296.080],
    ["M9", 296.800, 336.080], ["M9", 296.800, 346.080], ["M9", 306.800, 336.080], ["M9", 306.800, 346.080],
    ["M9", 346.800, 36.080], ["M9", 346.800, 46.080], ["M9", 356.800, 36.080], ["M9", 356.800, 46.080],
    ["M9", 346.800, 86.080], ["M9", 346.800, 96.080], ["M9", 356.800, 86.080], ["M9", 356.800, 96.080],
    ["M9", 346.800, 136.080], ["M9", 346.800, 146.080], ["M9", 356.800, 136.080], ["M9", 356.800, 146.080],
    ["M9", 346.800, 186.080], ["M9", 346.800, 196.080], ["M9", 356.800, 186.080], ["M9", 356.800, 196.080],
    ["M9", 346.800, 236.080], ["M9", 346.800, 246.080], ["M9", 356.800, 236.080], ["M9", 356.800, 246.080],
    ["M9", 346.800, 286.080], ["M9", 346.800, 296.080], ["M9", 356.800, 286.080], ["M9", 356.800, 296.080],
    ["M9", 346.800, 336.080], ["M9", 346.800, 346.080], ["M9", 356.800, 336.080], ["M9", 356.800, 346.080],
    ["M9", 396.800, 36.080], ["M9", 396.800, 46.080], ["M9", 406.800, 36.080], ["M9", 406.800, 46.080],
    ["M9", 396.800, 86.080], ["M9", 396.800, 96.080], ["M9", 406.800, 86.080], ["M9", 406.800, 96.080],
    ["M9", 396.800, 136.080], ["M9", 396.800, 146.080], ["M9", 406.800, 136.080], ["M9", 406.800, 146.080],
    ["M9", 396.800, 186.080], ["M9", 396.800, 196.080], ["M9", 406.800, 186.080], ["M9", 406.800, 196.080],
    ["M9", 396.800, 236.080], ["M9", 396.800, 246.080], ["M9", 406.800, 236.080], ["M9", 406.800, 246.080],
    ["M9", 396.800, 286.080], ["M9", 396.800, 296.080], ["M9", 406.800, 286.080], ["M9", 406.800, 296.080],
    ["M9", 396.800, 336.080], ["M9", 396.800, 346.080], ["M9", 406.800, 336.080], ["M9", 406.800, 346.080],
]

# the committed hand-off views (views/pea_array_compact, written by make views-top TOP_DESIGN=pea_array_compact) equal the ones this build gives
[[rebuilt]]
committed = "views/pea_array_compact/pea_array_compact.lef"
built = "build/handoff/pea_array_compact/pea_array_compact.lef"

[[rebuilt]]
committed = "views/pea_array_compact/pea_array_compact_slow.lib"
built = "build/handoff/pea_array_compact/pea_array_compact_slow.lib"

[[rebuilt]]
committed = "views/pea_array_compact/pea_array_compact_typical.lib"
built = "build/handoff/pea_array_compact/pea_array_compact_typical.lib"

[[rebuilt]]
committed = "views/pea_array_compact/pea_array_compact_fast.lib"
built = "build/handoff/pea_array_compact/pea_array_compact_fast.lib"

[[rebuilt]]
committed = "views/pea_array_compact/pea_array_compact_slow_min.lib"
built = "build/handoff/pea_array_compact/pea_array_compact_slow_min.lib"

[[rebuilt]]
committed = "views/pea_array_compact/pea_array_compact_typical_min.lib"
built = "build/handoff/pea_array_compact/pea_array_compact_typical_min.lib"

[[rebuilt]]
committed = "views/pea_array_compact/pea_array_compact_fast_min.lib"
built = "build/handoff/pea_array_compact/pea_array_compact_fast_min.lib"

# the reset check holds ahb_hresp to 0 through a reset that follows an ERROR response
[[fault]]
name = "top_hresp_reset"
patch = "tests/faults/top_hresp_reset.patch"
command = "make reset-check OWN_LEVEL=pea_array_compact"
says = "ahb_hresp is 1 at edge"

# the floorplan check holds each SRAM half to its place and orientation on the routed top
[[fault]]
name = "sram_half_turned"
build = "openroad -python -no_splash -exit tests/faults/instance_move.py build/pea_array_compact/results/asap7/pea_array_compact/base/6_final.odb 'u_store.g_column[1].u_sram.u_low' 0 0 R0"
command = "make floorplan-check-routed"
says = "FAIL  SRAM half 1 low"
needs = ["build/pea_array_compact/results/asap7/pea_array_compact/base/6_final.odb"]

# both flat checks read the routed top and take a quarter of an hour or more, so they run with --release only
[[fault]]
name = "tile_context_pin_load"
build = "python3 tests/faults/spef_load.py build/pe_tile/results/asap7/pe_tile/base/6_final.spef 'ctx_data[18]' 100"
command = "make flat-timing TOP_DESIGN=pea_array_compact"
says = "setup slack in func at SS is"
release = true
needs = ["build/pea_array_compact/results/asap7/pea_array_compact/base/6_final.v", "build/pea_array_compact/results/asap7/pea_array_compact/base/6_final.spef",
         "build/pe_tile/results/asap7/pe_tile/base/6_final.v", "build/pe_tile/results/asap7/pe_tile/base/6_final.spef"]

[[fault]]
name = "tile_clock_pin_load"
build = "python3 tests/faults/spef_load.py build/pe_tile/results/asap7/pe_tile/base/6_final.spef clk_core 100"
command = "make boundary-skew TOP_DESIGN=pea_array_compact"
says = "register pairs across a tile boundary are skewed by more than 30 ps"
release = true
needs = ["build/pea_array_compact/results/asap7/pea_array_compact/base/6_final.v", "build/pea_array_compact/results/asap7/pea_array_compact/base/6_final.spef",
         "build/pe_tile/results/asap7/pe_tile/base/6_final.v", "build/pe_tile/results/asap7/pe_tile/base/6_final.spef"]

[[fault]]
name = "top_view_optimistic"
build = "python3 tests/faults/liberty_faster.py build/handoff/pea_array_compact/pea_array_compact_slow.lib 0.5"
command = "make views-compare TOP_DESIGN=pea_array_compact"
says = "FAIL view comparison"
release = true
needs = ["build/pea_array_compact/results/asap7/pea_array_compact/base/6_final.v", "build/pea_array_compact/results/asap7/pea_array_compact/base/6_final.spef",
         "build/pe_tile/results/asap7/pe_tile/base/6_final.v", "build/pe_tile/results/asap7/pe_tile/base/6_final.spef"]
