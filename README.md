# Bridle-PEA

Bridle-PEA is the processing-element array of a software-radio baseband SoC. It
performs one fused complex multiply-accumulate per tile per cycle on Q1.15 I/Q
samples at 1.0 GHz, or independent real operations in each of its 64 PEs. The
top, `pea_array`, places 16 copies of one hardened tile, `pe_tile` (four PEs),
in a 4x4 grid, with a context sequencer, four 256x128 context SRAMs, an AHB-Lite
control port on a 400 MHz fabric clock, and four row streams in and four out.
It is implemented on ASAP7 with OpenROAD-flow-scripts.

![pe_tile routed, M2 to M5](runs/pictures/pe_tile-routed.png)

![pea_array placed, run 08](runs/pictures/pea_array-08-placed.png)

![pea_array routed, run 08, M2 to M7](runs/pictures/pea_array-routed.png)

The tile `pe_tile` gives SIGNOFF PASS on its routed run 06, and `make
signoff-tile` rebuilt it from a clean checkout to the same netlist and the same
verdict. The array `pea_array` is routed and has had a whole sign-off run in
both modes (run 08), which ends in SIGNOFF FAIL with these items open:
shift-mode hold on the reset ports, signal slew on 35 pins, the port-register
skew, static IR drop at the bumps, and routing, DRC and LVS markers that come
from router patches the ECO stage lost (see Status). The design as a whole is
**not signed off**.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.000 ns, slack >= 0 | tile +58.5 ps; array +8.4 ps | pe_tile-06 sign-off, pea_array-08 sign-off |
| Hold at FF, func | slack >= 0 | tile +6.8 ps; array +0.3 ps | pe_tile-06 sign-off, pea_array-08 sign-off |
| Hold, shift | slack >= 0 | array -111.8 ps at SS on `rst_core_n` to the first synchronizer stage (missed) | pea_array-08 sign-off |
| Flat timing across the hierarchy | slack >= 0 | func setup +1.1 ps SS, hold +0.3 ps FF; tile-boundary hold +4.2 ps FF; shift hold -64.3 ps FF on `rst_core_n` (missed) | `make flat-timing` on pea_array-08 |
| Registers across tile boundaries | within 30 ps | worst 96.7 ps SS (705 of 4,248 pairs over), 77.8 ps FF (52 over), missed | `make boundary-skew` on pea_array-08 |
| Tile pins plus insertion against the top's mean | within 30 ps | +0.1 ps SS, -1.2 ps FF | pea_array-08 final report |
| Tile latency, every instance, both modes | <= 9 cycles | 9 | `pea_array_tb:latency`, `pe_tile_tb` |
| Context latency, every instance | <= 6 cycles | 4 | `pea_array_tb:latency` |
| Complex MACs per tile per cycle | >= 1.0 | 1.000 (tile and array) | `pe_tile_tb:workload`, `pea_array_tb:workload` |
| Tile utilization | 62% | 62.2% | pe_tile-06 sign-off, `make cell-mix` |
| Tile stage slack, S0 to S8 | >= 0 | worst +58.5 ps (S0) | `make stage-slack` on pe_tile-06 |
| SLVT share | <= 32% of cells | tile 0.5%, array 0.43% | pe_tile-06, `make cell-mix` on pea_array-08 |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.25%; array 2.56% on VDD (missed), VSS within | pe_tile-06, pea_array-08 sign-off |
| Clock-pin slew at TT | <= 60 ps | tile 26.0 ps; array 57.9 ps | pe_tile-06, pea_array-08 sign-off |
| Port registers from the mean clock arrival | tile 30 ps, array 50 ps | tile 17.3 ps; array 77.9 ps at SS (missed) | pe_tile-06, pea_array-08 sign-off |
| Scan shift, every chain | each chain shifts out after its length | tile 4 chains, 2,404 flops; array 19 chains, 43,916 flops | `make scan-sim` on pe_tile-06 and pea_array-08 |
| Control outputs known after reset | 0 unknown | tile 0 of 4; array 0 of 12 | `make reset-check` |
| Tile cells | about 24,000 planned | 16,500 at synthesis, 17,399 routed | pe_tile-06 |
| Outlines | tile square at 62%, top 1.2:1 | tile 64.80 x 64.80 um; top 479.196 x 399.330 um | pe_tile-06, pea_array-08 |
| Coverage, lines and branches | >= 90% | tile 100% and 100%; array 99.2% and 98.6% | pe_tile-06 and pea_array-08 sign-off |
| Mutants caught | >= 85% and 70% | tile 100% and 100%; array 100% and 95% | pe_tile-06 and pea_array-08 sign-off |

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
| `make ci` | the test command: vectors against their generator, `signoff run --only lock,design,bench,mutants` on both levels, the tile through global placement with its constraint checks, `signoff run --early` on both levels and the floorplan check |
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

- `pe_tile`: SIGNOFF PASS on run 06 (`runs/pe_tile-signoff-06.txt`), with the
  figures in `runs/signoff.csv`. `make signoff-tile` on a clean clone rebuilt
  the tile to a final netlist identical to run 06's and gave SIGNOFF PASS with
  its own checks passing (`runs/pe_tile-signoff-clean.txt`).
- `pea_array`: run 08 (`runs/pea_array-08-context-regions.rst`) is routed with
  0 router markers and has had a whole sign-off run in both modes
  (`runs/pea_array-signoff-08.txt`, SIGNOFF FAIL). Function, coverage,
  mutants, gate-level simulation, equivalence, crossings, placement, grid,
  macros, power, constraints, the clock-slew limit and func-mode timing pass
  (setup +8.4 ps at SS, hold +0.3 ps at FF). Open, each with its figure in
  `signoff/pending`: shift-mode hold on the reset ports (-111.8 ps at SS), slew
  on 35 signal pins, the port-register skew (77.9 ps against 50 ps), VDD drop
  at the bumps (2.56% against 2.5%), and routing, DRC and LVS markers (minimum
  area, corner spacing, via enclosure, five stubs). The last three come from
  the ECO stage, whose extraction dropped all 37,346 of the router's patches
  from the database. The stage now extracts in a session of its own. Run 08's
  routed database through the corrected stage (run pea_array-08f) keeps every
  patch, and sign-off's LVS passes on it (`signoff run --only routing,lvs`);
  its routing check had not finished and its DRC was not run when the session
  closed.
- The top of run 08 was built stage by stage in the development build from the
  committed scripts of commit `e98ab01`, with the synthesis and floorplan of
  run 07 (unchanged scripts). `make signoff` has not rebuilt the top from a
  clean checkout. The flow SDC was corrected after run 08 so that the reset
  ports' hold is repaired; that change has not been through a run yet.
- Own checks on run 08: scan shift through all 19 chains and 43,916 flops,
  the reset check, the SLVT share (0.43%) and func-mode flat timing pass. Flat
  timing fails in shift mode on the reset ports (-64.3 ps at FF), and the
  boundary skew check fails (96.7 ps at SS).
- CI (`.ci/run`) passed on a clean clone of commit `ebfb10c` with an empty HOME in 15 minutes.
