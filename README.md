# Bridle-PEA

Bridle-PEA is the processing-element array of a software-radio baseband SoC. It
performs one fused complex multiply-accumulate per tile per cycle on Q1.15 I/Q
samples at 1.0 GHz, or independent real operations in each of its 64 PEs. The
top, `pea_array`, places 16 copies of one hardened tile, `pe_tile` (four PEs),
in a 4x4 grid, with a context sequencer, four 256x128 context SRAMs, an AHB-Lite
control port on a 400 MHz fabric clock, and four row streams in and four out.
It is implemented on ASAP7 with OpenROAD-flow-scripts.

![pe_tile routed, M2 to M5](runs/pictures/pe_tile-routed.png)

![pea_array placed, run 09](runs/pictures/pea_array-09-placed.png)

![pea_array routed, run 09, M2 to M7](runs/pictures/pea_array-routed.png)

The tile `pe_tile` gives SIGNOFF PASS, and `make signoff` rebuilt both levels
from a clean checkout to GDS (run 09). The tile came out with the same netlist
and verdict as its run 06. The array `pea_array` has had a whole sign-off run
in both modes on run 09, which ends in SIGNOFF FAIL: two items miss their
limits by a few picoseconds (hold at FF on five row 3 output FIFO registers,
-2.2 ps; slew on one signal pin, 322.9 ps against 320), and the pending list
held rows from run 08 for items that now pass (see Status). The design as a
whole is **not signed off**.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.000 ns, slack >= 0 | tile +58.5 ps; array +20.7 ps | pe_tile-06 sign-off, pea_array-09 sign-off |
| Hold at FF, func | slack >= 0 | tile +6.8 ps; array -2.2 ps on 5 endpoints of the row 3 output FIFO (missed) | pe_tile-06 sign-off, pea_array-09 sign-off |
| Hold, shift | slack >= 0 | array -2.2 ps at FF on the same 5 endpoints (missed); the reset ports, -111.8 ps in run 08, now pass | pea_array-09 sign-off |
| Flat timing across the hierarchy | slack >= 0 | func setup +12.8 ps SS; func hold -16.1 ps FF (596 endpoints); tile-boundary hold -8.9 ps FF (462 of 3,832); shift setup +434.1 ps SS, shift hold -8.9 ps FF; one driver without parasitics (missed) | `make flat-timing` on pea_array-09 |
| Registers across tile boundaries | within 30 ps | worst 48.7 ps SS (769 of 4,248 pairs over), 62.2 ps FF (997 over), missed | `make boundary-skew` on pea_array-09 |
| Tile pins plus insertion against the top's mean | within 30 ps | +10.7 ps SS, -23.2 ps FF | pea_array-09 ECO stage report (`5_2_eco.txt`) |
| Tile latency, every instance, both modes | <= 9 cycles | 9 | `pea_array_tb:latency`, `pe_tile_tb` |
| Context latency, every instance | <= 6 cycles | 4 | `pea_array_tb:latency` |
| Complex MACs per tile per cycle | >= 1.0 | 1.000 (tile and array) | `pe_tile_tb:workload`, `pea_array_tb:workload` |
| Tile utilization | 62% | 62.2% | pe_tile-06 sign-off, `make cell-mix` |
| Tile stage slack, S0 to S8 | >= 0 | worst +58.5 ps (S0) | `make stage-slack` on pe_tile-06 |
| SLVT share | <= 32% of cells | tile 0.49%, array 0.43% | `make cell-mix` on pe_tile and pea_array, run 09 |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.25%; array 1.27% on VSS, 1.15% on VDD (2.56% on VDD in run 08) | pe_tile and pea_array sign-off, run 09 |
| Clock-pin slew at TT | <= 60 ps | tile 26.0 ps; array 58.2 ps | pe_tile-06, pea_array-09 sign-off |
| Port registers from the mean clock arrival | tile 30 ps, array 50 ps | tile 17.3 ps; array 46.1 ps at SS, 35.9 ps at TT, 34.1 ps at FF (77.9 ps at SS in run 08) | pe_tile-06, pea_array-09 sign-off |
| Scan shift, every chain | each chain shifts out after its length | tile 4 chains, 2,404 flops; array 19 chains, 43,916 flops | `make scan-sim` in `make signoff`, run 09 |
| Control outputs known after reset | 0 unknown | tile 0 of 4; array 0 of 12 | `make reset-check` |
| Tile cells | about 24,000 planned | 16,500 at synthesis, 17,399 routed | pe_tile-06 |
| Outlines | tile square at 62%, top 1.2:1 | tile 64.80 x 64.80 um; top 479.196 x 399.330 um | pe_tile-06, pea_array-08 |
| Coverage, lines and branches | >= 90% | tile 100% and 100%; array 99.2% and 98.6% | pe_tile and pea_array-09 sign-off |
| Mutants caught | >= 85% and 70% | tile 100% and 100%; array 100% and 95% (survivor: a tile's `s2_emit` reset) | pe_tile and pea_array-09 sign-off |

The power and IR-drop figures of the array rest on the typical-only SRAM view
and are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/` (`pe_tile`), `top/` (`pea_array`), `common/` (clock gate and synchronizer wrappers) |
| `tb/` | `pe_tile_tb` and `pea_array_tb`, self-checking against the model's vectors |
| `model/` | the bit-exact Python model of the tile and the array, and the vector generators |
| `tests/cases/` | vectors written by `model/gen_*_cases.py` (generated, committed with their generators) |
| `flow/` | constraints by mode, ORFS configuration, hooks, floorplan generators, scan scripts |
| `signoff/` | sign-off configuration of each level, with the specification's limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD, OpenROAD-flow-scripts (at `$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog and KLayout, and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: vectors against their generator, `signoff run --only lock,design,bench,mutants` on both levels, the tile through global placement with its constraint checks, `signoff run --early` on both levels, the floorplan check and the proof of the surviving tile mutant (`make mutant-proof`) |
| `make signoff` | both levels from the sources to GDS, the sign-off command on each and the own checks (several hours; not part of CI) |
| `make signoff-tile` | the tile alone, from the sources to its sign-off and own checks |
| `make model` | the model's self-test and the vectors |
| `make flat-timing`, `make boundary-skew` | the top timed flat with the tile's netlist, and the skew across the tile boundaries |
| `make scan-sim reset-check stage-slack cell-mix` | the other own checks (`OWN_LEVEL=pea_array` for the top) |

Make decides what to rebuild from file dates, and `scripts/content_dates.py`
(run by the Makefile) puts back the recorded date of every tracked file whose
content has not changed, so a stage reruns only when the content of its inputs
changes.

## RTL freeze

The RTL is frozen at commit `e1cdc37`. The runs of both levels since then
called for no RTL change. The context registers' long gated branches of run
pea_array-07 were cured by placement regions, not in the RTL. A later RTL change
needs its reason from a report, a review row or a failing test. The outlines
are stated in `doc/specification.rst`: the tile is 64.80 x 64.80 um and the top
479.196 x 399.330 um.

## Status

- Run 09 (`runs/pea_array-09-clean-rebuild.rst`) is `make signoff` in a clean
  clone: the tile from its sources (commit `35498af`, `make signoff-tile`),
  then, with the clone fast-forwarded to commit `5404189` (changes to the
  top's flow only), `make signoff`, which found the tile's stages up to date by
  content and built the top from synthesis to GDS. Both levels' sign-off runs
  and own checks ran in it (`runs/pe_tile-signoff-09.txt`,
  `runs/pea_array-signoff-09.txt`).
- `pe_tile`: SIGNOFF PASS in run 09 with a final netlist identical to run 06's
  (`runs/pe_tile-signoff-06.txt`, figures in `runs/signoff.csv`); scan shift,
  the reset check, the stage table and the cell mix pass.
- `pea_array`: the sign-off run of run 09 ends in SIGNOFF FAIL. Function,
  bench, coverage, mutants, gate-level simulation, equivalence, crossings,
  LVS, placement, grid, macros, power, parasitics, corners, constraints,
  exceptions, setup in both modes and the clock checks pass. Open, with their
  figures in `signoff/pending`: hold at FF -2.2 ps in both modes on five row 3
  output FIFO registers fed from tile r3_c3, and slew on one signal pin (322.9
  ps against 320). The DRC deck, routing, IR drop and clock checks fail only on pending
  rows of run 08 that nothing fails under any more: the reset-port hold, the
  port-register skew, the VDD drop, and the DRC and routing markers of run 08
  are gone.
- Own checks on run 09: scan shift through all 19 chains and 43,916 flops, the
  reset check and the SLVT share (0.43%) pass. Flat timing fails: hold at FF
  is -16.1 ps in func mode (tile outputs into the top's registers and input
  ports into port registers) and -8.9 ps across the tile boundaries, and one
  clock buffer (`wire4828`) was left without a load when `port_leaves.tcl`
  refed its leaf, so its net has no parasitics, which both flat checks report.
  Boundary skew is 48.7 ps at SS and 62.2 ps at FF against 30 ps (96.7 and 77.8
  in run 08).
- Known weaknesses: the port-leaf refeed is chosen at SS alone and leaves a
  driverless stub behind; the ECO stage balances the boundary offset on the
  mean of both corners, which left the tile pins 23.2 ps early at FF in run
  09; the ECO stage can swap cells only, so the last hold misses need a delay
  cell with incremental routing; the top's mutant draw leaves one control
  survivor (a tile's `s2_emit` reset) judged unobservable, not proved.
- CI (`.ci/run`) passed on a clean clone of commit `98a7e15` with an empty
  HOME in 14 minutes (and on `5404189` in 19 minutes, beside the route of run
  09).
