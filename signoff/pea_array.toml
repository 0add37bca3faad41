include = "signoff/pea_array.limits.toml"
design = "designs/pea_array.json"
patience = 4

[vars]
tile_views = "build/pe_tile/views"
top_work = "build/pea_array"

[files]
synth = "$top_work/results/asap7/pea_array/base/1_2_yosys.v"
odb = "$top_work/results/asap7/pea_array/base/6_final.odb"
gds = "$top_work/results/asap7/pea_array/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/pea_array/pea_array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pea_array/pea_array_shift.sdc"]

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
name = "fakeram_256x128"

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
# bumps at a 50 um pitch for each rail, 16 um pads; each line is one pad,
# given as the crossings of its own rail's M9 and M8 straps under it
sources.VDD = [
    ["M9", 22.120, 7.160], ["M9", 22.120, 17.160], ["M9", 32.120, 7.160], ["M9", 32.120, 17.160],
    ["M9", 22.120, 57.160], ["M9", 22.120, 67.160], ["M9", 32.120, 57.160], ["M9", 32.120, 67.160],
    ["M9", 22.120, 107.160], ["M9", 22.120, 117.160], ["M9", 32.120, 107.160], ["M9", 32.120, 117.160],
    ["M9", 22.120, 157.160], ["M9", 22.120, 167.160], ["M9", 32.120, 157.160], ["M9", 32.120, 167.160],
    ["M9", 22.120, 207.160], ["M9", 22.120, 217.160], ["M9", 32.120, 207.160], ["M9", 32.120, 217.160],
    ["M9", 22.120, 257.160], ["M9", 22.120, 267.160], ["M9", 32.120, 257.160], ["M9", 32.120, 267.160],
    ["M9", 22.120, 307.160], ["M9", 22.120, 317.160], ["M9", 32.120, 307.160], ["M9", 32.120, 317.160],
    ["M9", 22.120, 357.160], ["M9", 22.120, 367.160], ["M9", 32.120, 357.160], ["M9", 32.120, 367.160],
    ["M9", 72.120, 7.160], ["M9", 72.120, 17.160], ["M9", 82.120, 7.160], ["M9", 82.120, 17.160],
    ["M9", 72.120, 57.160], ["M9", 72.120, 67.160], ["M9", 82.120, 57.160], ["M9", 82.120, 67.160],
    ["M9", 72.120, 107.160], ["M9", 72.120, 117.160], ["M9", 82.120, 107.160], ["M9", 82.120, 117.160],
    ["M9", 72.120, 157.160], ["M9", 72.120, 167.160], ["M9", 82.120, 157.160], ["M9", 82.120, 167.160],
    ["M9", 72.120, 207.160], ["M9", 72.120, 217.160], ["M9", 82.120, 207.160], ["M9", 82.120, 217.160],
    ["M9", 72.120, 257.160], ["M9", 72.120, 267.160], ["M9", 82.120, 257.160], ["M9", 82.120, 267.160],
    ["M9", 72.120, 307.160], ["M9", 72.120, 317.160], ["M9", 82.120, 307.160], ["M9", 82.120, 317.160],
    ["M9", 72.120, 357.160], ["M9", 72.120, 367.160], ["M9", 82.120, 357.160], ["M9", 82.120, 367.160],
    ["M9", 122.120, 7.160], ["M9", 122.120, 17.160], ["M9", 132.120, 7.160], ["M9", 132.120, 17.160],
    ["M9", 122.120, 57.160], ["M9", 122.120, 67.160], ["M9", 132.120, 57.160], ["M9", 132.120, 67.160],
    ["M9", 122.120, 107.160], ["M9", 122.120, 117.160], ["M9", 132.120, 107.160], ["M9", 132.120, 117.160],
    ["M9", 122.120, 157.160], ["M9", 122.120, 167.160], ["M9", 132.120, 157.160], ["M9", 132.120, 167.160],
    ["M9", 122.120, 207.160], ["M9", 122.120, 217.160], ["M9", 132.120, 207.160], ["M9", 132.120, 217.160],
    ["M9", 122.120, 257.160], ["M9", 122.120, 267.160], ["M9", 132.120, 257.160], ["M9", 132.120, 267.160],
    ["M9", 122.120, 307.160], ["M9", 122.120, 317.160], ["M9", 132.120, 307.160], ["M9", 132.120, 317.160],
    ["M9", 122.120, 357.160], ["M9", 122.120, 367.160], ["M9", 132.120, 357.160], ["M9", 132.120, 367.160],
    ["M9", 172.120, 7.160], ["M9", 172.120, 17.160], ["M9", 182.120, 7.160], ["M9", 182.120, 17.160],
    ["M9", 172.120, 57.160], ["M9", 172.120, 67.160], ["M9", 182.120, 57.160], ["M9", 182.120, 67.160],
    ["M9", 172.120, 107.160], ["M9", 172.120, 117.160], ["M9", 182.120, 107.160], ["M9", 182.120, 117.160],
    ["M9", 172.120, 157.160], ["M9", 172.120, 167.160], ["M9", 182.120, 157.160], ["M9", 182.120, 167.160],
    ["M9", 172.120, 207.160], ["M9", 172.120, 217.160], ["M9", 182.120, 207.160], ["M9", 182.120, 217.160],
    ["M9", 172.120, 257.160], ["M9", 172.120, 267.160], ["M9", 182.120, 257.160], ["M9", 182.120, 267.160],
    ["M9", 172.120, 307.160], ["M9", 172.120, 317.160], ["M9", 182.120, 307.160], ["M9", 182.120, 317.160],
    ["M9", 172.120, 357.160], ["M9", 172.120, 367.160], ["M9", 182.120, 357.160], ["M9", 182.120, 367.160],
    ["M9", 222.120, 7.160], ["M9", 222.120, 17.160], ["M9", 232.120, 7.160], ["M9", 232.120, 17.160],
    ["M9", 222.120, 57.160], ["M9", 222.120, 67.160], ["M9", 232.120, 57.160], ["M9", 232.120, 67.160],
    ["M9", 222.120, 107.160], ["M9", 222.120, 117.160], ["M9", 232.120, 107.160], ["M9", 232.120, 117.160],
    ["M9", 222.120, 157.160], ["M9", 222.120, 167.160], ["M9", 232.120, 157.160], ["M9", 232.120, 167.160],
    ["M9", 222.120, 207.160], ["M9", 222.120, 217.160], ["M9", 232.120, 207.160], ["M9", 232.120, 217.160],
    ["M9", 222.120, 257.160], ["M9", 222.120, 267.160], ["M9", 232.120, 257.160], ["M9", 232.120, 267.160],
    ["M9", 222.120, 307.160], ["M9", 222.120, 317.160], ["M9", 232.120, 307.160], ["M9", 232.120, 317.160],
    ["M9", 222.120, 357.160], ["M9", 222.120, 367.160], ["M9", 232.120, 357.160], ["M9", 232.120, 367.160],
    ["M9", 272.120, 7.160], ["M9", 272.120, 17.160], ["M9", 282.120, 7.160], ["M9", 282.120, 17.160],
    ["M9", 272.120, 57.160], ["M9", 272.120, 67.160], ["M9", 282.120, 57.160], ["M9", 282.120, 67.160],
    ["M9", 272.120, 107.160], ["M9", 272.120, 117.160], ["M9", 282.120, 107.160], ["M9", 282.120, 117.160],
    ["M9", 272.120, 157.160], ["M9", 272.120, 167.160], ["M9", 282.120, 157.160], ["M9", 282.120, 167.160],
    ["M9", 272.120, 207.160], ["M9", 272.120, 217.160], ["M9", 282.120, 207.160], ["M9", 282.120, 217.160],
    ["M9", 272.120, 257.160], ["M9", 272.120, 267.160], ["M9", 282.120, 257.160], ["M9", 282.120, 267.160],
    ["M9", 272.120, 307.160], ["M9", 272.120, 317.160], ["M9", 282.120, 307.160], ["M9", 282.120, 317.160],
    ["M9", 272.120, 357.160], ["M9", 272.120, 367.160], ["M9", 282.120, 357.160], ["M9", 282.120, 367.160],
    ["M9", 322.120, 7.160], ["M9", 322.120, 17.160], ["M9", 332.120, 7.160], ["M9", 332.120, 17.160],
    ["M9", 322.120, 57.160], ["M9", 322.120, 67.160], ["M9", 332.120, 57.160], ["M9", 332.120, 67.160],
    ["M9", 322.120, 107.160], ["M9", 322.120, 117.160], ["M9", 332.120, 107.160], ["M9", 332.120, 117.160],
    ["M9", 322.120, 157.160], ["M9", 322.120, 167.160], ["M9", 332.120, 157.160], ["M9", 332.120, 167.160],
    ["M9", 322.120, 207.160], ["M9", 322.120, 217.160], ["M9", 332.120, 207.160], ["M9", 332.120, 217.160],
    ["M9", 322.120, 257.160], ["M9", 322.120, 267.160], ["M9", 332.120, 257.160], ["M9", 332.120, 267.160],
    ["M9", 322.120, 307.160], ["M9", 322.120, 317.160], ["M9", 332.120, 307.160], ["M9", 332.120, 317.160],
    ["M9", 322.120, 357.160], ["M9", 322.120, 367.160], ["M9", 332.120, 357.160], ["M9", 332.120, 367.160],
    ["M9", 372.120, 7.160], ["M9", 372.120, 17.160], ["M9", 382.120, 7.160], ["M9", 382.120, 17.160],
    ["M9", 372.120, 57.160], ["M9", 372.120, 67.160], ["M9", 382.120, 57.160], ["M9", 382.120, 67.160],
    ["M9", 372.120, 107.160], ["M9", 372.120, 117.160], ["M9", 382.120, 107.160], ["M9", 382.120, 117.160],
    ["M9", 372.120, 157.160], ["M9", 372.120, 167.160], ["M9", 382.120, 157.160], ["M9", 382.120, 167.160],
    ["M9", 372.120, 207.160], ["M9", 372.120, 217.160], ["M9", 382.120, 207.160], ["M9", 382.120, 217.160],
    ["M9", 372.120, 257.160], ["M9", 372.120, 267.160], ["M9", 382.120, 257.160], ["M9", 382.120, 267.160],
    ["M9", 372.120, 307.160], ["M9", 372.120, 317.160], ["M9", 382.120, 307.160], ["M9", 382.120, 317.160],
    ["M9", 372.120, 357.160], ["M9", 372.120, 367.160], ["M9", 382.120, 357.160], ["M9", 382.120, 367.160],
    ["M9", 422.120, 7.160], ["M9", 422.120, 17.160], ["M9", 432.120, 7.160], ["M9", 432.120, 17.160],
    ["M9", 422.120, 57.160], ["M9", 422.120, 67.160], ["M9", 432.120, 57.160], ["M9", 432.120, 67.160],
    ["M9", 422.120, 107.160], ["M9", 422.120, 117.160], ["M9", 432.120, 107.160], ["M9", 432.120, 117.160],
    ["M9", 422.120, 157.160], ["M9", 422.120, 167.160], ["M9", 432.120, 157.160], ["M9", 432.120, 167.160],
    ["M9", 422.120, 207.160], ["M9", 422.120, 217.160], ["M9", 432.120, 207.160], ["M9", 432.120, 217.160],
    ["M9", 422.120, 257.160], ["M9", 422.120, 267.160], ["M9", 432.120, 257.160], ["M9", 432.120, 267.160],
    ["M9", 422.120, 307.160], ["M9", 422.120, 317.160], ["M9", 432.120, 307.160], ["M9", 432.120, 317.160],
    ["M9", 422.120, 357.160], ["M9", 422.120, 367.160], ["M9", 432.120, 357.160], ["M9", 432.120, 367.160],
]
sources.VSS = [
    ["M9", 47.120, 32.160], ["M9", 47.120, 42.160], ["M9", 57.120, 32.160], ["M9", 57.120, 42.160],
    ["M9", 47.120, 82.160], ["M9", 47.120, 92.160], ["M9", 57.120, 82.160], ["M9", 57.120, 92.160],
    ["M9", 47.120, 132.160], ["M9", 47.120, 142.160], ["M9", 57.120, 132.160], ["M9", 57.120, 142.160],
    ["M9", 47.120, 182.160], ["M9", 47.120, 192.160], ["M9", 57.120, 182.160], ["M9", 57.120, 192.160],
    ["M9", 47.120, 232.160], ["M9", 47.120, 242.160], ["M9", 57.120, 232.160], ["M9", 57.120, 242.160],
    ["M9", 47.120, 282.160], ["M9", 47.120, 292.160], ["M9", 57.120, 282.160], ["M9", 57.120, 292.160],
    ["M9", 47.120, 332.160], ["M9", 47.120, 342.160], ["M9", 57.120, 332.160], ["M9", 57.120, 342.160],
    ["M9", 47.120, 382.160], ["M9", 47.120, 392.160], ["M9", 57.120, 382.160], ["M9", 57.120, 392.160],
    ["M9", 97.120, 32.160], ["M9", 97.120, 42.160], ["M9", 107.120, 32.160], ["M9", 107.120, 42.160],
    ["M9", 97.120, 82.160], ["M9", 97.120, 92.160], ["M9", 107.120, 82.160], ["M9", 107.120, 92.160],
    ["M9", 97.120, 132.160], ["M9", 97.120, 142.160], ["M9", 107.120, 132.160], ["M9", 107.120, 142.160],
    ["M9", 97.120, 182.160], ["M9", 97.120, 192.160], ["M9", 107.120, 182.160], ["M9", 107.120, 192.160],
    ["M9", 97.120, 232.160], ["M9", 97.120, 242.160], ["M9", 107.120, 232.160], ["M9", 107.120, 242.160],
    ["M9", 97.120, 282.160], ["M9", 97.120, 292.160], ["M9", 107.120, 282.160], ["M9", 107.120, 292.160],
    ["M9", 97.120, 332.160], ["M9", 97.120, 342.160], ["M9", 107.120, 332.160], ["M9", 107.120, 342.160],
    ["M9", 97.120, 382.160], ["M9", 97.120, 392.160], ["M9", 107.120, 382.160], ["M9", 107.120, 392.160],
    ["M9", 147.120, 32.160], ["M9", 147.120, 42.160], ["M9", 157.120, 32.160], ["M9", 157.120, 42.160],
    ["M9", 147.120, 82.160], ["M9", 147.120, 92.160], ["M9", 157.120, 82.160], ["M9", 157.120, 92.160],
    ["M9", 147.120, 132.160], ["M9", 147.120, 142.160], ["M9", 157.120, 132.160], ["M9", 157.120, 142.160],
    ["M9", 147.120, 182.160], ["M9", 147.120, 192.160], ["M9", 157.120, 182.160], ["M9", 157.120, 192.160],
    ["M9", 147.120, 232.160], ["M9", 147.120, 242.160], ["M9", 157.120, 232.160], ["M9", 157.120, 242.160],
    ["M9", 147.120, 282.160], ["M9", 147.120, 292.160], ["M9", 157.120, 282.160], ["M9", 157.120, 292.160],
    ["M9", 147.120, 332.160], ["M9", 147.120, 342.160], ["M9", 157.120, 332.160], ["M9", 157.120, 342.160],
    ["M9", 147.120, 382.160], ["M9", 147.120, 392.160], ["M9", 157.120, 382.160], ["M9", 157.120, 392.160],
    ["M9", 197.120, 32.160], ["M9", 197.120, 42.160], ["M9", 207.120, 32.160], ["M9", 207.120, 42.160],
    ["M9", 197.120, 82.160], ["M9", 197.120, 92.160], ["M9", 207.120, 82.160], ["M9", 207.120, 92.160],
    ["M9", 197.120, 132.160], ["M9", 197.120, 142.160], ["M9", 207.120, 132.160], ["M9", 207.120, 142.160],
    ["M9", 197.120, 182.160], ["M9", 197.120, 192.160], ["M9", 207.120, 182.160], ["M9", 207.120, 192.160],
    ["M9", 197.120, 232.160], ["M9", 197.120, 242.160], ["M9", 207.120, 232.160], ["M9", 207.120, 242.160],
    ["M9", 197.120, 282.160], ["M9", 197.120, 292.160], ["M9", 207.120, 282.160], ["M9", 207.120, 292.160],
    ["M9", 197.120, 332.160], ["M9", 197.120, 342.160], ["M9", 207.120, 332.160], ["M9", 207.120, 342.160],
    ["M9", 197.120, 382.160], ["M9", 197.120, 392.160], ["M9", 207.120, 382.160], ["M9", 207.120, 392.160],
    ["M9", 247.120, 32.160], ["M9", 247.120, 42.160], ["M9", 257.120, 32.160], ["M9", 257.120, 42.160],
    ["M9", 247.120, 82.160], ["M9", 247.120, 92.160], ["M9", 257.120, 82.160], ["M9", 257.120, 92.160],
    ["M9", 247.120, 132.160], ["M9", 247.120, 142.160], ["M9", 257.120, 132.160], ["M9", 257.120, 142.160],
    ["M9", 247.120, 182.160], ["M9", 247.120, 192.160], ["M9", 257.120, 182.160], ["M9", 257.120, 192.160],
    ["M9", 247.120, 232.160], ["M9", 247.120, 242.160], ["M9", 257.120, 232.160], ["M9", 257.120, 242.160],
    ["M9", 247.120, 282.160], ["M9", 247.120, 292.160], ["M9", 257.120, 282.160], ["M9", 257.120, 292.160],
    ["M9", 247.120, 332.160], ["M9", 247.120, 342.160], ["M9", 257.120, 332.160], ["M9", 257.120, 342.160],
    ["M9", 247.120, 382.160], ["M9", 247.120, 392.160], ["M9", 257.120, 382.160], ["M9", 257.120, 392.160],
    ["M9", 297.120, 32.160], ["M9", 297.120, 42.160], ["M9", 307.120, 32.160], ["M9", 307.120, 42.160],
    ["M9", 297.120, 82.160], ["M9", 297.120, 92.160], ["M9", 307.120, 82.160], ["M9", 307.120, 92.160],
    ["M9", 297.120, 132.160], ["M9", 297.120, 142.160], ["M9", 307.120, 132.160], ["M9", 307.120, 142.160],
    ["M9", 297.120, 182.160], ["M9", 297.120, 192.160], ["M9", 307.120, 182.160], ["M9", 307.120, 192.160],
    ["M9", 297.120, 232.160], ["M9", 297.120, 242.160], ["M9", 307.120, 232.160], ["M9", 307.120, 242.160],
    ["M9", 297.120, 282.160], ["M9", 297.120, 292.160], ["M9", 307.120, 282.160], ["M9", 307.120, 292.160],
    ["M9", 297.120, 332.160], ["M9", 297.120, 342.160], ["M9", 307.120, 332.160], ["M9", 307.120, 342.160],
    ["M9", 297.120, 382.160], ["M9", 297.120, 392.160], ["M9", 307.120, 382.160], ["M9", 307.120, 392.160],
    ["M9", 347.120, 32.160], ["M9", 347.120, 42.160], ["M9", 357.120, 32.160], ["M9", 357.120, 42.160],
    ["M9", 347.120, 82.160], ["M9", 347.120, 92.160], ["M9", 357.120, 82.160], ["M9", 357.120, 92.160],
    ["M9", 347.120, 132.160], ["M9", 347.120, 142.160], ["M9", 357.120, 132.160], ["M9", 357.120, 142.160],
    ["M9", 347.120, 182.160], ["M9", 347.120, 192.160], ["M9", 357.120, 182.160], ["M9", 357.120, 192.160],
    ["M9", 347.120, 232.160], ["M9", 347.120, 242.160], ["M9", 357.120, 232.160], ["M9", 357.120, 242.160],
    ["M9", 347.120, 282.160], ["M9", 347.120, 292.160], ["M9", 357.120, 282.160], ["M9", 357.120, 292.160],
    ["M9", 347.120, 332.160], ["M9", 347.120, 342.160], ["M9", 357.120, 332.160], ["M9", 357.120, 342.160],
    ["M9", 347.120, 382.160], ["M9", 347.120, 392.160], ["M9", 357.120, 382.160], ["M9", 357.120, 392.160],
    ["M9", 397.120, 32.160], ["M9", 397.120, 42.160], ["M9", 407.120, 32.160], ["M9", 407.120, 42.160],
    ["M9", 397.120, 82.160], ["M9", 397.120, 92.160], ["M9", 407.120, 82.160], ["M9", 407.120, 92.160],
    ["M9", 397.120, 132.160], ["M9", 397.120, 142.160], ["M9", 407.120, 132.160], ["M9", 407.120, 142.160],
    ["M9", 397.120, 182.160], ["M9", 397.120, 192.160], ["M9", 407.120, 182.160], ["M9", 407.120, 192.160],
    ["M9", 397.120, 232.160], ["M9", 397.120, 242.160], ["M9", 407.120, 232.160], ["M9", 407.120, 242.160],
    ["M9", 397.120, 282.160], ["M9", 397.120, 292.160], ["M9", 407.120, 282.160], ["M9", 407.120, 292.160],
    ["M9", 397.120, 332.160], ["M9", 397.120, 342.160], ["M9", 407.120, 332.160], ["M9", 407.120, 342.160],
    ["M9", 397.120, 382.160], ["M9", 397.120, 392.160], ["M9", 407.120, 382.160], ["M9", 407.120, 392.160],
    ["M9", 447.120, 32.160], ["M9", 447.120, 42.160], ["M9", 457.120, 32.160], ["M9", 457.120, 42.160],
    ["M9", 447.120, 82.160], ["M9", 447.120, 92.160], ["M9", 457.120, 82.160], ["M9", 457.120, 92.160],
    ["M9", 447.120, 132.160], ["M9", 447.120, 142.160], ["M9", 457.120, 132.160], ["M9", 457.120, 142.160],
    ["M9", 447.120, 182.160], ["M9", 447.120, 192.160], ["M9", 457.120, 182.160], ["M9", 457.120, 192.160],
    ["M9", 447.120, 232.160], ["M9", 447.120, 242.160], ["M9", 457.120, 232.160], ["M9", 457.120, 242.160],
    ["M9", 447.120, 282.160], ["M9", 447.120, 292.160], ["M9", 457.120, 282.160], ["M9", 457.120, 292.160],
    ["M9", 447.120, 332.160], ["M9", 447.120, 342.160], ["M9", 457.120, 332.160], ["M9", 457.120, 342.160],
    ["M9", 447.120, 382.160], ["M9", 447.120, 392.160], ["M9", 457.120, 382.160], ["M9", 457.120, 392.160],
]

# the committed hand-off views (views/pea_array, written by make views-top) equal the ones this build gives
[[rebuilt]]
committed = "views/pea_array/pea_array.lef"
built = "build/handoff/pea_array/pea_array.lef"

[[rebuilt]]
committed = "views/pea_array/pea_array_slow.lib"
built = "build/handoff/pea_array/pea_array_slow.lib"

[[rebuilt]]
committed = "views/pea_array/pea_array_typical.lib"
built = "build/handoff/pea_array/pea_array_typical.lib"

[[rebuilt]]
committed = "views/pea_array/pea_array_fast.lib"
built = "build/handoff/pea_array/pea_array_fast.lib"

[[rebuilt]]
committed = "views/pea_array/pea_array_slow_min.lib"
built = "build/handoff/pea_array/pea_array_slow_min.lib"

[[rebuilt]]
committed = "views/pea_array/pea_array_typical_min.lib"
built = "build/handoff/pea_array/pea_array_typical_min.lib"

[[rebuilt]]
committed = "views/pea_array/pea_array_fast_min.lib"
built = "build/handoff/pea_array/pea_array_fast_min.lib"

# both flat checks read the routed top and take a quarter of an hour or more, so they run with --release only
[[fault]]
name = "tile_context_pin_load"
build = "python3 tests/faults/spef_load.py build/pe_tile/results/asap7/pe_tile/base/6_final.spef 'ctx_data[18]' 100"
command = "make flat-timing"
says = "setup slack in func at SS is"
release = true
needs = ["build/pea_array/results/asap7/pea_array/base/6_final.v", "build/pea_array/results/asap7/pea_array/base/6_final.spef",
         "build/pe_tile/results/asap7/pe_tile/base/6_final.v", "build/pe_tile/results/asap7/pe_tile/base/6_final.spef"]

[[fault]]
name = "tile_clock_pin_load"
build = "python3 tests/faults/spef_load.py build/pe_tile/results/asap7/pe_tile/base/6_final.spef clk_core 100"
command = "make boundary-skew"
says = "register pairs across a tile boundary are skewed by more than 30 ps"
release = true
needs = ["build/pea_array/results/asap7/pea_array/base/6_final.v", "build/pea_array/results/asap7/pea_array/base/6_final.spef",
         "build/pe_tile/results/asap7/pe_tile/base/6_final.v", "build/pe_tile/results/asap7/pe_tile/base/6_final.spef"]

[[fault]]
name = "top_view_optimistic"
build = "python3 tests/faults/liberty_faster.py build/handoff/pea_array/pea_array_slow.lib 0.5"
command = "make views-compare"
says = "FAIL view comparison"
release = true
needs = ["build/pea_array/results/asap7/pea_array/base/6_final.v", "build/pea_array/results/asap7/pea_array/base/6_final.spef",
         "build/pe_tile/results/asap7/pe_tile/base/6_final.v", "build/pe_tile/results/asap7/pe_tile/base/6_final.spef"]
