# Bridle-PEA

Bridle-PEA is the processing-element array of a software-radio baseband SoC. It
performs one fused complex multiply-accumulate per tile per cycle on Q1.15 I/Q
samples at 1.0 GHz, or independent real operations in each of its 64 PEs. The
top, `pea_array`, places 16 copies of one hardened tile, `pe_tile` (four PEs),
in a 4x4 grid, with a context sequencer, four 256x128 context SRAMs, an AHB-Lite
control port on a 400 MHz fabric clock, and four row streams in and four out.
It is implemented on ASAP7 with OpenROAD-flow-scripts.

![pe_tile routed, M2 to M5](runs/pictures/pe_tile-routed.png)

![pea_array routed, run 14, M2 to M7](runs/pictures/pea_array-routed.png)

## Status

The last layout that finished sign-off is release 1.0, commit `8076c05`. One
`make signoff JOBS=14 SIGNOFF_FLAGS=--release` from an empty build, in a clean
clone beside the specification's lock at that commit (run 14,
`runs/pea_array-14-release-run.rst`), gives:

| Level | Sign-off | Own checks |
|---|---|---|
| `pe_tile` | SIGNOFF PASS, 30 checks (`runs/pe_tile-signoff-14-release.txt`) | scan shift, reset check, stage slack and cell mix pass |
| `pea_array` | SIGNOFF PASS, 32 checks (`runs/pea_array-signoff-14-release.txt`) | scan shift, reset check, cell mix, flat timing and boundary skew pass |

That layout's RTL has one fault and its SDC one gap (design review row P8):
`row_in_ready` falls on every other edge while a row's input FIFO holds seven
words and none is offered, and the command acknowledge is bounded only by the
general 1000 ps crossing bound. This checkout mends both (`369c693`, test
`pea_array_tb:ready_free`) and carries the tree and ECO stages that close the
mended top (`0277819`, `ae283ed`; `doc/closure.rst`, sections Boundary splits
and Port registers after routing). No layout of this checkout has a sign-off
verdict for the top yet:

| Build of this checkout's flow | `pe_tile` | `pea_array` |
|---|---|---|
| Run 21: `make signoff JOBS=14 SIGNOFF_FLAGS=--release` from an empty build in a clean clone beside the lock at `aef3bba` (`runs/pea_array-21-release-run.rst`) | SIGNOFF PASS under `--release`, 30 checks (`runs/pe_tile-signoff-21-release.txt`); own checks pass | layout equal to run 20's (routed and ECO-stage databases of the same sha1, views byte-identical); own checks all pass: scan shift, reset check, cell mix, flat timing (setup +11.4 ps at SS, hold +1.12 ps at FF) and boundary skew (20.6 ps at SS, 25.1 ps at FF); sign-off: `rebuilt`, `lock` and `lvs` pass, the make's whole run was stopped since it could not end within the session, and `routing`, `ir`, `drc`, `levels`, `goals` and `faults` had not reported, so no verdict (`runs/pea_array-signoff-21-partial.txt`) |
| Run 20: tree stage onward on run 15's placement, ECO stage at `ae283ed` (`runs/pea_array-20-port-trim.rst`) | the same tile | own checks pass: boundary skew 20.6 ps at SS and 25.1 ps at FF, flat setup +11.4 ps at SS, flat hold +1.12 ps at FF; sign-off (`--record`) passed the 24 checks that reported, `clocks` (port skew) and `slack` among them; `routing`, `ir`, `drc`, `lvs`, `levels`, `goals`, `faults` and `record` did not report, so no verdict (`runs/pea_array-signoff-20-partial.txt`) |

No check has failed on a build of this flow, so `signoff/pending` lists no
item of either level; its rows are the derivative's. The committed
`views/pe_tile` are the tile's of runs 14, 19 and 21, which are identical;
the committed `views/pea_array` are run 20's.

The release notes (`doc/release_notes.rst`) list the known weaknesses. The
history of the runs is in `runs/README.rst`.

## Targets and measured results

Every figure is from run 14, the release run at commit `8076c05`, read from
the check or test named in the last column. The one exception is the mutant
proof, which `make ci` runs (CI at the same commit).

| Target | Limit | Measured in run 14 (`8076c05`) | Check |
|---|---|---|---|
| Core clock, setup at SS | 1.000 ns, slack >= 0 | tile +90.0 ps; array +36.9 ps (sign-off), +36.9 ps flat (func) | sign-off of each level, `make flat-timing` |
| Hold at FF, func and shift | slack >= 0 | tile +6.5 ps; array +1.39 ps (sign-off), +1.4 ps flat | sign-off of each level, `make flat-timing` |
| Flat timing across the hierarchy | slack >= 0 | pass in both modes: setup +36.9 ps SS (func), +437.9 ps (shift); hold +1.4 ps FF (func), +1.8 ps (shift); 88,759 hold endpoints in func, 3,832 of them across a tile boundary, none failing | `make flat-timing` |
| Registers across tile boundaries | within 30 ps | pass: 22.5 ps SS, 29.3 ps FF, 0 of 4,248 pairs over | `make boundary-skew` |
| Tile pins plus insertion against the top's mean | within 30 ps | +1.4 to +8.6 ps SS, -8.1 to -1.6 ps TT, -12.6 to -6.6 ps FF | `flow/pea_array/tile_offsets.tcl` (`make top-tile-offsets`) on run 14's build |
| Tile latency, every instance, both modes | <= 9 cycles | 9 | `pea_array_tb:latency`, `pe_tile_tb` (sign-off bench) |
| Context latency, every instance | <= 6 cycles | 4 | `pea_array_tb:latency` |
| Complex MACs per tile per cycle | >= 1.0 | 1.000 (tile and array) | `pe_tile_tb:workload`, `pea_array_tb:workload` |
| Tile utilization | 62% | 61.9% | `make cell-mix` |
| Tile stage slack, S0 to S8 | >= 0 | worst +90.0 ps (S0) | `make stage-slack` |
| SLVT share | <= 32% of cells | tile 0.53%, array 0.84% | `make cell-mix` |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.26% (VSS); array 1.69% (VSS, 11.8 mV), 1.14% (VDD) | sign-off `ir` |
| Clock-pin slew at TT | <= 60 ps | tile 27.1 ps; array 55.4 ps | sign-off `clocks` |
| Port registers from the mean clock arrival | tile 30 ps, array 50 ps | tile 15.7 ps; array 26.6 ps at SS, 30.3 ps at TT, 30.5 ps at FF (clk_core), 15.1 ps (clk_fabric) | sign-off `clocks` |
| Signal slew | Liberty's limit (320 ps) | pass on both levels; array worst 315.6 ps at SS (`wire4968/A`) | sign-off `electrical` |
| Scan shift, every chain | each chain shifts out after its length | tile 4 chains, 2,404 flops; array 19 chains, 43,916 flops | `make scan-sim` |
| Control outputs known after reset | 0 unknown | tile 0 of 4; array 0 of 12 | `make reset-check` |
| Tile cells | about 24,000 planned | 16,500 at synthesis, 17,233 routed (array: 16,965 own cells at synthesis, 24,845 placed) | sign-off `size` and `placement` |
| Outlines | tile 64.80 x 64.80 um, top 479.196 x 399.330 um | as specified | sign-off `goals` (`die_area_um2`) |
| Coverage, lines and branches | >= 90% | tile 100% and 100%; array 99.2% and 98.6% | sign-off `coverage` |
| Mutants caught | >= 85% and 70% | tile 100% and 100%; array 100% and 95%; the `s2_emit` reset survivor of run 09 is proved equivalent at the tile's ports (`make mutant-proof` in CI at `8076c05`) | sign-off `mutants`, `make mutant-proof` |

The power and IR-drop figures of the array rest on the typical-only SRAM view
and are estimates.

## pea_array_compact (release 1.1)

The derivative `pea_array_compact` is `pea_array` with each context SRAM built
from two `fakeram_256x64` halves, which lowers the north strip by 42 um and
gives a die of 428.652 x 357.210 um, 20% smaller than release 1.0. The tile,
the RTL outside the SRAM wrapper, the ports and every limit of the
specification are those of release 1.0, and the top module keeps the name
`pea_array`. It becomes release 1.1 once one `make signoff-compact JOBS=14
SIGNOFF_FLAGS=--release` from an empty build gives SIGNOFF PASS on both levels.
That run has not been made, so the derivative is not signed off. Its latest
build, run pea_array_compact-04 (`runs/pea_array_compact-04.rst`, built at
`cdac946` in a clean clone on release 1.0's tile of run 15, ECO stage at
`0cf17b8`, views at `9ebce48`), takes the row input ready mend and the output
FIFO hold rounds. Its sign-off with `--record`, run alone at `95f3bd5`
(`runs/pea_array_compact-signoff-04.txt`), gives SIGNOFF FAIL with 29 checks
passing, slack, DRC, LVS, routing and IR drop among them. It misses the items
listed in `signoff/pending` and in `doc/release_notes.rst`: the clock-pin slew
at TT (75.8 ps, 13 of 5,452 pins over 60 ps), and the routed floorplan check
(one SRAM output register of each of columns 2 and 3 one row below its
region), which also stops sign-off's `faults` check from judging the fault
that the floorplan check catches. Its flat timing (hold +1.5 ps at FF) and
boundary skew (20.2 ps SS, 19.9 ps FF) pass. Its floorplan is specified in
`doc/specification.rst` (section Derivative pea_array_compact), and
`doc/integration.rst` describes its hand-off. The own checks and reports below
take `TOP_DESIGN=pea_array_compact` (`OWN_LEVEL` for the own checks). A tile
figure in the table is run 14's, since the tile is unchanged (its views were
rebuilt byte-identical in runs pea_array_compact-02 and -03).

![pea_array_compact routed, run pea_array_compact-04](runs/pictures/pea_array_compact-routed.png)

| Target | Limit | Measured | Check |
|---|---|---|---|
| Core clock, setup at SS | 1.000 ns, slack >= 0 | tile as release 1.0; array +52.0 ps at sign-off and flat (run pea_array_compact-04) | sign-off of each level, `make flat-timing` |
| Hold at FF, func and shift | slack >= 0 | tile as release 1.0; array +1.46 ps at sign-off, +1.5 ps flat (run pea_array_compact-04) | sign-off of each level, `make flat-timing` |
| Flat timing across the hierarchy | slack >= 0 | setup +52.0 ps (func) and +222.1 ps (shift) at SS; hold +1.5 ps at FF in both modes (run pea_array_compact-04) | `make flat-timing` |
| Registers across tile boundaries | within 30 ps | 20.2 ps at SS, 19.9 ps at FF (run pea_array_compact-04) | `make boundary-skew` |
| Tile pins plus insertion against the top's mean | within 30 ps | not measured on the derivative | `make top-tile-offsets` |
| Tile latency, every instance, both modes | <= 9 cycles | 9 cycles (run pea_array_compact-04's sign-off bench) | `pea_array_tb:latency`, `pe_tile_tb` (sign-off bench) |
| Context latency, every instance | <= 6 cycles | 4 cycles (same run) | `pea_array_tb:latency` |
| Complex MACs per tile per cycle | >= 1.0 | 1.0 (same run) | `pea_array_tb:workload` |
| Tile utilization | 62% | 61.9% (release 1.0's tile) | `make cell-mix` |
| Tile stage slack, S0 to S8 | >= 0 | worst +90.0 ps (S0, release 1.0's tile) | `make stage-slack` |
| SLVT share | <= 32% of cells | tile 0.53% (release 1.0); array 1.62% (run pea_array_compact-04) | `make cell-mix` |
| Static IR drop | 0.5% tile, 2.5% top | tile as release 1.0; array 1.23% (VDD, 8.6 mV), 1.06% (VSS), an upper estimate (run pea_array_compact-04) | sign-off `ir` |
| Clock-pin slew at TT | <= 60 ps | tile 27.1 ps (release 1.0); array 75.8 ps at `u_sequencer.pipe_address[0][11]`, 13 of 5,452 pins over, **missed** (run pea_array_compact-04) | sign-off `clocks` |
| Port registers from the mean clock arrival | tile 30 ps, array 50 ps | tile 15.7 ps (release 1.0); array 44.8 ps at SS, 37.4 ps at TT, 33.2 ps at FF (clk_core), 18.7 ps (clk_fabric) (run pea_array_compact-04) | sign-off `clocks` |
| Signal slew | 250 ps (the SDC of each level) | tile as release 1.0; array worst 233.6 ps at SS, sign-off `electrical` passes (run pea_array_compact-04) | sign-off `electrical` |
| Scan shift, every chain | each chain shifts out after its length | 19 chains, 43,916 flops, each out after exactly its length (run pea_array_compact-04) | `make scan-sim` |
| Control outputs known after reset | 0 unknown | 0 unknown, 18 outputs held to their reset values over 7 resets (`make reset-check OWN_LEVEL=pea_array_compact`, run pea_array_compact-04) | `make reset-check` |
| Tile cells | about 24,000 planned | tile as release 1.0; array 23,276 own standard cells placed (run pea_array_compact-04) | sign-off `size` and `placement` |
| Outlines | tile 64.80 x 64.80 um, top 428.652 x 357.210 um | as specified, from the floorplan generator | `check_floorplan.py` |
| Die area | at most 155,000 um2 | 153,118.8 um2 from the floorplan generator (`floorplan/summary.txt`) | sign-off `goals` (`die_area_um2`) |
| Coverage, lines and branches | >= 90% | 99.2% and 98.6% (run pea_array_compact-04's sign-off) | sign-off `coverage` |
| Mutants caught | >= 85% and 70% | 100% and 95% (same run) | sign-off `mutants` |

Each SRAM half is counted at 3 mW, the figure of a whole context SRAM, so the
power and IR-drop figures of the derivative will be upper estimates on the
typical-only SRAM view.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/` (`pe_tile`), `top/` (`pea_array`), `common/` (clock gate and synchronizer wrappers) |
| `tb/` | `pe_tile_tb` and `pea_array_tb`, self-checking against the model's vectors |
| `model/` | the bit-exact Python model of the tile and the array, and the vector generators |
| `tests/cases/` | vectors written by `model/gen_*_cases.py` (generated, committed with their generators) |
| `flow/` | constraints by mode, ORFS configuration, hooks, floorplan generators, scan scripts, hand-off views |
| `signoff/` | sign-off configuration of each level, with the specification's limits |
| `views/` | the committed LEF and Liberty views of both levels |
| `doc/` | specification, interface, design review, closure and integration notes, release notes |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
together with OpenROAD, OpenROAD-flow-scripts (at `$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog and KLayout, and Python 3.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: vectors against their generator, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the tile through global placement with its constraint checks, `signoff run --early` on both levels, the floorplan check and the proof of the surviving tile mutant (`make mutant-proof`), and for `pea_array_compact` its function checks, mutants and coverage, its early run on its synthesized netlist and its floorplan check on its global placement |
| `make signoff` | both levels from the sources to GDS, the sign-off command on each and the own checks (several hours; not part of CI) |
| `make signoff-tile` | the tile alone, from the sources to its sign-off and own checks |
| `make signoff-compact` | the tile and the derivative `pea_array_compact` from the sources to GDS, with the sign-off command and the own checks on each, as `make signoff` builds release 1.0 (several hours; not part of CI) |
| `make views` | the hand-off views of a finished build, and their comparison with flat timing |
| `make model` | the model's self-test and the vectors |
| `make flat-timing`, `make boundary-skew` | the top timed flat with the tile's netlist, and the skew across the tile boundaries |
| `make scan-sim reset-check stage-slack cell-mix` | the other own checks (`OWN_LEVEL=pea_array` for the top) |
| `make top-tile-offsets`, `make top-risk-paths` | reports on a finished top: each tile clock pin plus the tile's insertion against the register mean, and the worst paths of the known timing risks (`doc/closure.rst`) |

## Rebuilding and the hand-off views

Everything is rebuilt from the committed files. In a clone whose `build/` is
empty, `make signoff JOBS=14 SIGNOFF_FLAGS=--release` builds the tile from its
RTL to GDS, writes its flow and hand-off views, runs `signoff` and the own
checks on it, then builds the top on the tile's views and does the same.
`SIGNOFF_FLAGS=--record` instead renews `runs/signoff.csv`; `signoff` refuses
the two together. The top's synthesis, floorplan and placement run beside the
tile's sign-off run (they read only the tile's views), and its tree stage waits
for the tile's sign-off report. Run 14 took 4 h 27 min on 15 cores; in run
21 the top's detailed route alone took 197 minutes, so the whole make took
about 6 h 50 min to the top's views, before its top sign-off run of about
100 minutes. It needs about 25 GB of memory at the top's detailed route, and
one process of the top's sign-off run reached 26 GB in run 19, so neither can
run beside another large job on a 48 GB machine. A release run needs the clone to sit beside the specification's
lock folder, so that `signoff` can compare the locked limits.

`make views` then writes the hand-off views of a finished build into
`build/handoff/pe_tile/` and `build/handoff/pea_array/`: GDS, an abstract LEF,
late and `_min` Liberty views at SS, TT and FF, the final netlist, the SPEF, the
SDC of both modes and a summary of clock insertion and power. It compares the
top's views with flat timing and fails where a view is optimistic. The LEF and
Liberty views of each level are committed under `views/` and listed under
`[[rebuilt]]` in its sign-off configuration, so that `signoff` confirms that
they equal the ones just built. `doc/integration.rst` describes the views and
what the chip must provide.

| Folder | Views | Written by |
|---|---|---|
| `views/pe_tile/` | `pe_tile.lef`, `pe_tile_{slow,typical,fast}.lib`, `pe_tile_{slow,typical,fast}_min.lib` | `make views-tile` (part of `make views` and `make signoff`) |
| `views/pea_array/` | `pea_array.lef`, `pea_array_{slow,typical,fast}.lib`, `pea_array_{slow,typical,fast}_min.lib` | `make views-top` (part of `make views` and `make signoff`) |

Make decides what to rebuild from file dates, and `scripts/content_dates.py`
(run by the Makefile) puts back the recorded date of every tracked file whose
content has not changed, so a stage reruns only when the content of its inputs
changes.

## RTL freeze

The RTL is frozen at commit `e1cdc37`. The one change since is the row input
ready mend (`369c693`, design review row P8, test `pea_array_tb:ready_free`).
A later RTL change needs its reason from a report, a review row or a failing
test. The outlines are stated in
`doc/specification.rst`: the tile is 64.80 x 64.80 um and the top 479.196 x
399.330 um.
