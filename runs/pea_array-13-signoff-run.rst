pea_array 13: one make signoff from an empty build at 11e83dc
==============================================================

Run 13 is one ``make signoff JOBS=10 SIGNOFF_FLAGS=--record`` at commit
``11e83dc``, in a clone beside the project's checkout with an empty build
folder, so that the lock check ran. It started at 05:22 and built the tile from
its RTL to GDS, its views, its sign-off run and own checks, then the top from
synthesis to GDS, its views, and the top's sign-off run beside its own checks.

Changes since run 12
--------------------

Run 12 took run 11's placement from the tree stage. Run 13 rebuilt both
levels from their sources with the scripts of ``11e83dc``: the tree stage's
boundary leaves at M7 resistance against each tile port's own latency, the
routed trim reading updated timing, the ECO stage's port budgets by corner,
and, new in ``11e83dc``, hold rounds that read setup at SS with the slow
corner's budgets and put back the swaps that leave a path within 5 ps, and a
trim that leaves the budgets' reference clock paths alone.

Tile
----

``pe_tile`` gives SIGNOFF PASS with 29 checks passing, the lock compared and
the committed tile views confirmed under ``[[rebuilt]]``
(``pe_tile-signoff-13.txt``). Its record rows in ``signoff.csv`` were left
unchanged by ``--record``.

Top
---

The top's synthesis, floorplan, placement and tree stage repeat run 12
exactly: the tree stage's log gives the same boundary figures (worst register
45.1 ps from its tiles at SS, 317 over 15 ps) and the same slack after the
tree (+25.2 ps setup at SS, -6.7 ps hold at FF before routing's repair).
Detailed routing took 73.9 minutes at 12 threads (peak 24.2 GB).

The ECO stage (``5_2_eco.txt``) made run 12v's choices on the same database:
91 trim swaps, setup at SS kept through the hold rounds, hold at FF +1.1 ps.

Own checks of the top, from the run's log:

==========================  =====================================================
Check                       Result
==========================  =====================================================
``make scan-sim``           pass: 19 chains, 43,916 flops, each out after its length
``make reset-check``        pass: 12 control outputs known after 4 resets
``make cell-mix``           pass: SLVT 0.84% of cells
``make flat-timing``        pass, both modes: setup +45.1 ps at SS (func),
                            +434.6 ps (shift); hold +0.8 ps at FF on 88,759
                            endpoints, 3,832 across a tile boundary, none failing
``make boundary-skew``      fail: 51.3 ps at SS with 3 of 4,248 pairs over 30 ps,
                            48.6 ps at FF with 20 over
==========================  =====================================================

The worst setup paths of the flat run are input-port paths into row 0's and
row 2's output registers::

    worst setup 45.1 ps: row_out_ready[0] to g_row[0].u_out.row_out_data[3]$_DFFE_PP_/D
    worst setup 46.3 ps: row_out_ready[2] to g_row[2].u_out.row_out_data[31]$_DFFE_PP_/D

The boundary pairs over 30 ps are those of run 12v: row 2's ``near_full``
against its tile's valid bit (51.3 ps at SS, 48.6 ps at FF) and
``u_flow.tile_stall`` against the tiles' ``stall_q`` (up to 31.4 ps at SS and
39.2 ps at FF). The trim that made them read one partner per register (see
``pea_array-12-boundary-leaves.rst``, runs 12x to 12z), fixed after this run.

The top's sign-off run (``pea_array-signoff-13.txt``) fails ``rebuilt``: one of
seven items passes, the LEF. The committed Liberty views of the top were
written from run 11's build, and each routed top gives different arcs. They
are replaced by run 13's views in the commit after this run. The verdict of
the remaining groups is given below as the run printed it.

The verdict of the top's sign-off run::

    PASS  slack        36 of 36 items passed, 4194 s
    PASS  routing      6 of 6 items passed, 6876 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL pea_array (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, faults, record

Sign-off's slack at the top: setup +45.1 ps at SS, hold +1.09 ps at FF (the
figures that ``--record`` wrote to ``signoff.csv``). With run 13's Liberty
views committed (``565b7e0``), ``signoff run signoff/pea_array.toml --only
rebuilt`` in the same build passes 7 of 7 items. No full sign-off run of the
top has been made with those views committed, so the top is not signed off by
run 13. The whole ``make signoff`` took 6 h 6 min (``real`` in the log).

What run 13 leaves open: boundary skew (3 pairs at SS, 20 at FF), and a top
sign-off run with its own views committed. The fixes made after it (trim
windows from every partner, boundary leaves in passes) have been judged on
run 12's databases only (runs 12z and 13c).
