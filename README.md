# Bridle-PEA

Bridle-PEA is the processing-element array of a software-radio baseband SoC. It
performs one fused complex multiply-accumulate per tile per cycle on Q1.15 I/Q
samples at 1.0 GHz, or independent real operations in each of its 64 PEs. The
top, `pea_array`, places 16 copies of one hardened tile, `pe_tile` (four PEs),
in a 4x4 grid, with a context sequencer, four 256x128 context SRAMs, an AHB-Lite
control port on a 400 MHz fabric clock, and four row streams in and four out.
It is implemented on ASAP7 with OpenROAD-flow-scripts.

![pe_tile routed, M2 to M5](runs/pictures/pe_tile-routed.png)

![pea_array routed, run 10, M2 to M7](runs/pictures/pea_array-routed.png)

Run 10 is one `make signoff` from an empty build in a clean clone at commit
`e5bc092`. The tile `pe_tile` gives SIGNOFF PASS in it, with its new port
budgets. The top `pea_array` was built to GDS in the same call. Its sign-off
run reported every check but IR drop and the routing check, and all of them
pass except hold at FF, -1.7 ps on three row 0 output registers, before the
machine ran out of memory with a second sign-off run beside it. Run 10b takes
run 10's routed top through the corrected ECO stage (commit `1883a4e`), which
closes that hold (+0.076 ps in sign-off). Run 10b's whole sign-off run gives **SIGNOFF PASS** for `pea_array`, with 29
checks passing (`runs/pea_array-signoff-10b.txt`), and wrote the top's rows in
`runs/signoff.csv`. It is a resumed run, not one `make signoff` from an empty
build, and boundary skew, an own check, still misses its 30 ps.

## Targets and measured results

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Core clock, setup at SS | 1.000 ns, slack >= 0 | tile +90.0 ps; array +23.1 ps (run 10b), +37.3 ps flat (run 10) | pe_tile-10 sign-off (`e5bc092`); pea_array-10b sign-off `--only slack` (`1883a4e`) |
| Hold at FF, func and shift | slack >= 0 | tile +6.5 ps; array +0.076 ps (run 10b); run 10 missed by 1.7 ps on 3 endpoints | pe_tile-10 sign-off; pea_array-10b and pea_array-10 sign-off |
| Flat timing across the hierarchy | slack >= 0 | run 10b passes: setup +23.1 ps SS, hold +0.1 ps FF in both modes, no tile-boundary endpoint failing (run 09: -16.1 ps on 596) | `make flat-timing` on pea_array-10b |
| Registers across tile boundaries | within 30 ps | worst 69.6 ps SS (790 of 4,248 pairs over), 46.3 ps FF (32 over), missed | `make boundary-skew` on pea_array-10 and 10b |
| Tile pins plus insertion against the top's mean | within 30 ps | mean +15.5 ps SS, +3.7 ps TT, -1.6 ps FF; per tile -9.4 to +30.5 ps | `make top-tile-offsets` on pea_array-10b |
| Tile latency, every instance, both modes | <= 9 cycles | 9 | `pea_array_tb:latency`, `pe_tile_tb` |
| Context latency, every instance | <= 6 cycles | 4 | `pea_array_tb:latency` |
| Complex MACs per tile per cycle | >= 1.0 | 1.000 (tile and array) | `pe_tile_tb:workload`, `pea_array_tb:workload` |
| Tile utilization | 62% | 61.9% | pe_tile-10 sign-off, `make cell-mix` (`e5bc092`) |
| Tile stage slack, S0 to S8 | >= 0 | worst +90.0 ps (S0) | `make stage-slack` on pe_tile-10 |
| SLVT share | <= 32% of cells | tile 0.53%, array 0.48% | `make cell-mix` on pe_tile-10 and pea_array-10 |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.26%; array 1.43% (10.0 mV) | pe_tile-10 sign-off; pea_array-10b sign-off |
| Clock-pin slew at TT | <= 60 ps | tile 27.1 ps; array 54.6 ps (run 10b) | pe_tile-10; pea_array-10 and 10b sign-off |
| Port registers from the mean clock arrival | tile 30 ps, array 50 ps | tile 15.7 ps; array 47.9 ps at SS, 41.1 ps at TT, 40.7 ps at FF (run 10b) | pe_tile-10; pea_array-10 and 10b sign-off |
| Signal slew | Liberty's limit | pass on both levels (run 09: one pin at 322.9 ps) | pea_array-10 and 10b sign-off |
| Scan shift, every chain | each chain shifts out after its length | tile 4 chains, 2,404 flops; array 19 chains, 43,916 flops | `make scan-sim` in run 10 |
| Control outputs known after reset | 0 unknown | tile 0 of 4; array 0 of 12 | `make reset-check` in run 10 |
| Tile cells | about 24,000 planned | 16,500 at synthesis, 17,233 routed | pe_tile-10 |
| Outlines | tile 64.80 x 64.80 um, top 479.196 x 399.330 um | as specified | pe_tile-10, pea_array-10 (`die_area_um2` goals pass) |
| Coverage, lines and branches | >= 90% | tile 100% and 100%; array 99.2% and 98.6% | pe_tile-10, pea_array-10b sign-off |
| Mutants caught | >= 85% and 70% | tile 100% and 100%; array passes both draws; the survivor of run 09 (a tile's `s2_emit` reset) is proved equivalent at the tile's ports | pe_tile-10 and pea_array-10 sign-off, `make mutant-proof` |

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

## Rebuilding and the hand-off views

Everything is rebuilt from the committed files. In a clone whose `build/` is
empty, `make signoff JOBS=10 SIGNOFF_FLAGS="--record --release"` builds the
tile from its RTL to GDS, writes its flow and hand-off views, runs `signoff` and
the own checks on it, then builds the top on the tile's views and does the same.
It takes about four and a half hours on 15 cores and needs about 25 GB of memory
at the top's detailed route and 16 GB in the top's sign-off run. A release run
needs the clone to sit beside the specification's lock folder, so that
`signoff` can compare the locked limits.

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

The RTL is frozen at commit `e1cdc37`. The runs of both levels since then
called for no RTL change. The context registers' long gated branches of run
pea_array-07 were cured by placement regions, not in the RTL. A later RTL change
needs its reason from a report, a review row or a failing test. The outlines
are stated in `doc/specification.rst`: the tile is 64.80 x 64.80 um and the top
479.196 x 399.330 um.

## Status

- Run 10 (`runs/pea_array-10-signoff-run.rst`) is one `make signoff JOBS=10
  SIGNOFF_FLAGS=--record` from an empty build in a clean clone beside the
  checkout at commit `e5bc092`, with the lock compared. The tile was rebuilt
  from its sources on its new port budgets and the top from synthesis to GDS.
- `pe_tile`: SIGNOFF PASS in run 10 (`runs/pe_tile-signoff-10.txt`), with
  setup +90.0 ps and hold +6.5 ps, and its row renewed in `runs/signoff.csv`.
  Scan shift, the reset check, the stage table and the cell mix pass.
- `pea_array`, run 10: the sign-off run (`runs/pea_array-signoff-10.txt`)
  reported 27 checks and then was ended by the out-of-memory killer, before IR
  drop and the routing check reported, because a second top sign-off run had
  been started beside it. Every reported check passes except hold at FF, -1.7 ps
  in both modes on three row 0 output registers whose launching FIFO entries
  were already RVT. Signal slew, port-register skew, DRC and LVS pass.
- `pea_array`, run 10b: run 10's routed database through the ECO stage of
  commit `1883a4e`, which makes such a capture register's clock leaf SLVT.
  Sign-off's slack, electrical and clock checks pass on it (setup +23.1 ps,
  hold +0.076 ps). Its whole sign-off run then gives SIGNOFF PASS
  (`runs/pea_array-signoff-10b.txt`): 29 checks pass, IR drop 1.43%, power
  216.9 mW, and the record rows of the top are written.
- Own checks: flat timing fails on run 10 only on those three top-only paths
  and passes on run 10b in both modes; no path across a tile boundary fails
  (462 did in run 09). Boundary skew fails: 69.6 ps at SS (790 of 4,248 pairs
  over 30 ps) and 46.3 ps at FF (32 over). The routed trunk puts row 2 of the
  tiles 24 ps after row 3, and the latest port-register leaves run late at SS.
- The tile's Liberty views are optimistic for hold at its outputs by about
  7 ps (`write_timing_model` writes the late clock-to-output), so the top's
  flow keeps 10 ps more hold at every register fed from a tile output. The
  hand-off views of `make views` carry a `_min` view per corner instead, and
  pass the comparison with flat timing on run 09's build.
- Known weaknesses: the routed trunk's row spread (24 ps at SS) and the late
  port-register leaves keep boundary skew over 30 ps; run 10b's hold margin is
  0.076 ps, since its ECO rounds stopped at zero (they now keep 1 ps); the ECO
  stage's delay-cell round with incremental routing is off, because its
  detailed route covers the die and stopped with DRT-1231 on run 09's
  database; the top's sign-off run needs about 15 GB, so two cannot run side
  by side on this machine; `make reset-check` at the top did not catch a
  removed reset of `ahb_hresp` in a probe; the sign-off command still counts
  the proved `s2_emit` mutant as a survivor when its draw picks it.
- CI (`.ci/run`) passed on clean clones with an empty HOME: commit `e5bc092`
  and commit `f27a1d4` (with the mutant proof, 29 minutes beside run 10's
  route).
