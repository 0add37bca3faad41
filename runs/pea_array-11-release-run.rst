pea_array 11: the release run
=============================

Run 11 is ``make signoff JOBS=10`` from an empty build in a clean clone beside
the project's checkout at commit ``b6fbc4c``, with ``--release`` on both
sign-off runs. It was first called with ``SIGNOFF_FLAGS="--record --release"``.
``signoff`` refuses that pair (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``), so that call stopped after
the tile's flow, views and own checks, with no sign-off report. The same
command with ``SIGNOFF_FLAGS=--release`` was then run in the same clone and
build. Make found every tile stage up to date, wrote the tile's views and ran
its sign-off again, then built the top from synthesis to GDS, wrote the top's
hand-off views and ran the top's sign-off beside its own checks. The top's flow
ran at 12 threads (detailed route 69 minutes, no violation left).

Changes since run 10
--------------------

- The trunk's upper and lower branches keep to their own lines, 3 um either
  side of the middle channel's centre. In run 10 the router laid the branch to
  row 2 and the branch to row 1 on neighbouring M5 tracks between channels 1
  and 2, and the coupling gave row 2's driver an 82 ps edge against 43 ps at
  row 0's.
- ``boundary_leaves.tcl`` moves the clock leaves of the top registers that
  launch into a tile or capture from one toward the arrival of that tile's
  flops (tile pin plus the tile's insertion), judged at SS and FF on the
  placement estimate: a feed from a buffer further up for a late leaf, a chain
  of ``BUFx2`` for an early one.
- ``make signoff`` writes each level's hand-off views before its sign-off run.
  The tile's committed views are compared under ``[[rebuilt]]``. The top has a
  third release fault, on the view comparison.

Tile
----

The tile is identical to run 10's: every figure of its sign-off run is the same
(setup +90.0 ps, hold +6.5 ps, cell area 2,408.6 um2, 63,273 um of wire). Its
release sign-off run in run 11 passed every check but ``faults``
(``pe_tile-signoff-11.txt``), whose scan entry expected run 09's flop name
(``s2_res_data[18]``) where this netlist has ``s3_res_data[1]`` at that
position. The fault itself was caught. With the entry's text fixed at commit
``f906e25``, ``signoff run signoff/pe_tile.toml --release`` on a copy of run
11's tile build gives SIGNOFF PASS, 30 checks passing, the five faults and the
seven committed views included (``pe_tile-signoff-11-release.txt``)::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  faults       5 of 5 items passed, 77 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pe_tile: 30 passed; not applicable: frozen, macros, antenna, levels

Top, through routing
--------------------

=========================================  ================  ================
Figure                                     Run 10            Run 11
=========================================  ================  ================
Boundary registers, leaves judged, moved   none              2,799 on 366
                                                             leaves; 344
                                                             judged, 181 moved
Delay buffers on boundary leaves           none              197 ``BUFx2``
Hold buffers after the tree                4,416             4,194
Tree stage, SS setup / FF hold             +22.7 / -3.2 ps   +26.3 / -6.7 ps
Hold buffers at global route               253               260
Detailed route                             60.5 min          69.1 min,
                                                             0 violations
Tile offsets routed, SS (mean, range)      +15.5, -9.4 to    +2.3, -1.4 to
                                           +30.5 ps          +8.6 ps
Routed offset in the ECO stage, SS / FF    +15.5 / -1.6 ps   +2.2 / -10.2 ps
ECO hold, FF, before and after swaps       -12.1 / +0.1 ps   -11.2 / +0.0 ps
=========================================  ================  ================

Separating the trunk's branches removed the row spread: the 16 tile pins plus
the tile's insertion lie from -1.4 to +8.6 ps of the top's register mean at SS,
-9.7 to -1.0 ps at TT and -13.2 to -5.4 ps at FF (``make top-tile-offsets``),
where run 10 spread them over 40 ps at SS with row 2 latest. The worst edge at a tile input is 267.7 ps at SS, as in run 10.

The ECO stage's hold rounds were meant to keep 1 ps in hand, but the path
search takes its slack bound in the library's time unit (ps), and the stage
gave it ``1e-12``. The rounds therefore stopped at +0.0 ps::

    hold round 5: 3 endpoints within 1 ps of hold at FF, 4 buffers to RVT, worst now 0.0 ps
    after the swaps
      slow setup 23.2 ps, hold 17.2 ps
      fast setup 230.3 ps, hold 0.0 ps

Sign-off and own checks
-----------------------

The top's release sign-off run (``pea_array-signoff-11.txt``) fails hold at FF
by 0.77 ps on three input-port paths into the row 2 input registers, in both
modes::

    FAIL  slack        34 of 36 items passed, 3312 s
            fail hold/func/FF: -0.000772 ns (at least 0), row_in_data[86] to g_row[2].u_in.in_data_q[22]$_DFF_P_/D;
            3 of 12666 endpoints miss, by 0.001407 ns in all

The input budget follows the mean register arrival, which the moved boundary
leaves shifted, and the ECO stage stopped at zero as described above. Setup
passes in both modes. These pass too: lock, design, bench, coverage, mutants (the one survivor is
the ``s2_emit`` mutant that ``make mutant-proof`` proves), gatesim, rtl,
equivalence, crossings, placement, grid, parasitics, signal slew and corners.

=================================  ====================  ====================
Own check of the top               Run 10                Run 11
=================================  ====================  ====================
Scan shift                         19 chains, pass       19 chains, 43,916
                                                         flops, pass
Flat hold at FF (func, shift)      -1.7 ps, 3 ends       -1.0 ps, 4 ends
                                                         (func), 1 (shift)
Tile-boundary hold at FF           none failing          -1.0 ps, 1 endpoint
Boundary skew SS / FF              69.6 / 46.3 ps        62.5 / 53.3 ps
Pairs over 30 ps SS / FF           790 / 32              378 / 156
=================================  ====================  ====================

The flat tile-boundary miss is the valid bit of tile (2, 3) into row 2's write
pointer (``g_column3.u_tile_r2_c3/res_out_valid`` to
``g_row[2].u_out.write_pointer[0]``).

Boundary skew fell at SS and rose at FF. No pair between two tiles is over
30 ps (worst 14.8 ps). The pairs over the limit are between the top and a tile,
and their causes lie on the top's side of the boundary:

- Column 3's distribution registers (``u_dist.g_column[3].column_data``) are
  clocked behind their column's clock gate, and on the placement estimate they
  stood 7 ps early at SS and 25 ps late at FF against the tiles. No single
  move fits both corners, so the step left them. Routed, they are 56 ps early
  at SS (487.5 ps against 543.7 ps at ``u_tile_r0_c3``).
- The row output FIFOs' control registers (``near_full``, ``count``,
  ``write_pointer``) capture the tiles' valid bit 39 to 62 ps after the tile
  flop that launches it. On the estimate the row 2 FIFO's gated leaves were
  22 to 27 ps late at both corners, and the only feed further up overshot.
- The placement estimate and the routed clock of the gated leaves differ by
  tens of picoseconds (about 47 ps for column 3's distribution registers
  against their tiles), so a balance judged on the estimate does not hold
  after routing.

The sign-off run ends with SIGNOFF FAIL, 28 checks passing::

    FAIL  levels       0 of 1 items passed, 0 s
            fail pe_tile: build/signoff/pe_tile/report.json says FAIL
    ERROR faults       1 of 3 items passed, 874 s
            error tile_clock_pin_load: the command fails without the fault: ... boundary-skew] Error 1
            error tile_context_pin_load: the command fails without the fault: ... flat-timing] Error 1
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=216.86 period_ns=1 setup_slack_ns=0.023559 hold_slack_ns=-0.000772 ...
    SIGNOFF FAIL pea_array (not signed off): 28 passed; failed: slack, levels, faults; not applicable: frozen, antenna, rebuilt

``levels`` fails because the tile's report in the same build says FAIL (the
fault text above). The two flat release faults cannot pass while flat timing
and boundary skew fail on the clean build. The view-comparison fault passes.
IR drop (1.58%, 11.0 mV), clock-pin slew (54.4 ps at TT), the clock checks,
routing, DRC, LVS, power (216.9 mW) and the record comparison with run 10b's
rows pass. Setup is +23.6 ps at SS.

Run 11c: the corrected ECO bound
--------------------------------

Run 11's routed database was taken through the ECO stage of commit
``ddd6bd2``, whose bound is 1.0 ps, and on to GDS in a second clone. The swaps
now end at +1.1 ps at FF in the stage's own session, but sign-off's
``--only slack,electrical`` gives the same miss as run 11 (-0.77 ps on
``row_in_data[86]`` into ``g_row[2].u_in.in_data_q[22]``). The stage times the
input ports with the budgets of ``5_1_grt.sdc``, written at global route,
while sign-off recomputes them from the routed tree's mean arrival, which the
ECO's clock swaps and the boundary leaves move. The stage never sees this path
short of hold. It must read the mode SDC again on the routed database, as the
tree stage does, before its hold rounds.

Not run or not judged
---------------------

- No ``--record`` run was made in run 11. The record rows of both levels stay
  those of runs 10 and 10b, and the release run's figures lie within 2% of
  them.
- The boundary-leaf step's own summary line reports 0.0 ps for every register,
  because it reads the arrivals without updating the timing first. The per-leaf
  lines above it are correct. The summary is corrected at ``ddd6bd2``.
