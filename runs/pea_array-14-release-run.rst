pea_array 14: the release run
=============================

Run 14 is one ``make signoff JOBS=14 SIGNOFF_FLAGS=--release`` at commit
``8076c05``, in a clean clone beside the project's checkout with an empty build
folder, so that the lock check ran. It started at 18:23 and ended at 22:50
(4 h 27 min on 15 cores, exit status 0). It built the tile from its RTL to GDS, its views, its
sign-off run and own checks, with the top's synthesis, floorplan and placement
beside the tile's checks, then the top's tree stage to GDS, its views, and the
top's sign-off run beside its own checks. Both sign-off runs had
``--release``, which also runs each level's planted faults.

Changes since run 13
--------------------

Run 13 was the last build from empty (``11e83dc``). The scripts of
``8076c05`` add, for the top only:

- boundary leaves judged in up to three passes in the tree stage, each leaf's
  delay chain chosen again (``d3c0074``, ``a26abff``);
- a routed trim whose windows count every partner of a register
  (``2e29afb``), with a third step on shared clock buffers (``f303c3c``,
  ``b6d48ea``) that may take the other leaves up to 3 ps inside the limit
  (``c80d16e``);
- the 440 inner clock nets at double spacing before global routing
  (``5e89fca``);
- a slew round at SS in the ECO stage after the hold rounds (``7b9b955``);
- the top's synthesis to placement beside the tile's sign-off checks
  (``3d801e0``).

Each of these was tried on run 12's placement in the resumed runs 13c to 13f
(``pea_array-12-boundary-leaves.rst``).

Tile
----

``pe_tile`` gives SIGNOFF PASS under ``--release`` with 30 checks passing, the
lock compared, the committed tile views confirmed under ``[[rebuilt]]``, its
five faults failing as planted and its figures within the record
(``pe_tile-signoff-14-release.txt``). Every figure equals run 13's and run
10's (setup +90.0 ps, hold +6.5 ps, 2,408.6 um2, 63,273 um of wire). Its own
checks pass: 4 chains of 601 flops shift out after their length, 4 control
outputs are known after 2 resets of 8 ns, every stage is positive at SS (S0
+90.0 ps worst) and SLVT is 0.53% of the cells at 61.90% utilization.

Top
---

Each stage's database has the checksum of an earlier run that built it with
the same scripts, as the flow's log prints it after each stage:

=================  ====================  ==================================
Stage              Run 14 (sha1, first)  Same as
=================  ====================  ==================================
``3_5_place_dp``   ``f10c8b79dc15``      run 13
``4_1_cts``        ``b082359858b3``      run 13c (tree stage at ``a26abff``)
``5_1_grt``        ``511a98346cc4``      run 13d (clock spacing)
``5_2_route``      ``9599eadb872b``      run 13d
``5_3_fillcell``   ``5623ded71b1b``      run 13f (ECO stage at ``7b9b955``)
=================  ====================  ==================================

The tile reached GDS at 18:50 and its sign-off report was written at 18:57.
The top's synthesis to placement ran from 18:51 to 18:59 beside the tile's
checks. The tree stage took 26 minutes, global route 5 minutes with no
overflow, and detailed route 66 minutes at 12 threads (peak 24.2 GB) with no
violation left and 421,250 um of wire. The ECO stage (10 minutes, in the
fill stage's log) made run 13f's choices. The first line of its slew round
carries a stray fragment (``BUFx6f_ASAP``) between the old and the new cell
name, whose cause was not traced. Sign-off reads that pin at 315.6 ps::

    routed
      slow setup 51.4 ps, hold 8.2 ps (port budgets of the slow corner)
      fast setup 248.3 ps, hold -5.6 ps (port budgets of the fast corner)
    boundary offset -0.2 ps slow, -11.7 ps fast, mean -5.9 ps
    boundary clock trim, aim 20 ps
      flat boundary skew (routed) at SS: worst 49.1 ps, 254 of 4248 pairs over 30 ps
      flat boundary skew (routed) at FF: worst 40.3 ps, 123 of 4248 pairs over 30 ps
      step 3: 37 leaves outside the aim, 12 shared buffers swapped
      flat boundary skew (step2) at SS: worst 22.5 ps, 0 of 4248 pairs over 30 ps
      flat boundary skew (step2) at FF: worst 29.3 ps, 0 of 4248 pairs over 30 ps
    after step 2
      slow setup 36.9 ps, hold 8.1 ps (port budgets of the slow corner)
      fast setup 245.2 ps, hold -5.7 ps (port budgets of the fast corner)
    hold round 1 (swaps): 3 endpoints within 1 ps of hold at FF, 14 buffers to RVT, worst now 1.4 ps
    after the swaps
      slow setup 36.9 ps, hold 25.3 ps (port budgets of the slow corner)
      fast setup 245.2 ps, hold 1.4 ps (port budgets of the fast corner)
    slew at SS: 10 of 56037 input pins over 304 ps
      wire4968/A 321.6 ps: wire4969 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP BUFx6f_ASAP7_75t_SL, 315.6 ps; setup 426.4 ps at SS, hold 232.1 ps at FF on its paths
      u_dist.g_column[3].column_data[49]$_DFF_P_/D 309.4 ps: _18636_ INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_SL, 273.4 ps; setup 507.8 ps at SS, hold 171.5 ps at FF on its paths
      place3248/A 305.6 ps: place3249 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL, 295.3 ps; setup 1000.0 ps at SS, hold 1000.0 ps at FF on its paths
      after the swaps: 1 of those pins over 304 ps, worst 315.6 ps
    after the slew round
      slow setup 36.9 ps, hold 25.3 ps (port budgets of the slow corner)
      fast setup 245.2 ps, hold 1.4 ps (port budgets of the fast corner)

The top's views were written from 21:06 to 21:12, and the top's sign-off run
(``-j 14``) then took 98 minutes beside the own checks, 17 of them for the
release faults. ``pea_array`` gives
SIGNOFF PASS under ``--release`` with 32 checks passing: the lock compared, the
committed top views equal to this build's under ``[[rebuilt]]``, the three
release faults (flat timing, boundary skew and the view comparison) failing as
planted, and the 21 figures of the record within their tolerance
(``pea_array-signoff-14-release.txt``). Its figures equal those of run 13e's
sign-off on the same routed database before the slew round, except the one
slew that the round moved:

=========================  ==================  ==================
Figure                     Run 13e sign-off    Run 14 sign-off
=========================  ==================  ==================
Setup at SS                +36.873 ps          +36.873 ps
Hold at FF                 +1.385 ps           +1.385 ps
Worst signal slew at SS    321.6 ps (fail)     315.6 ps
Static IR drop             1.69% (VSS)         1.69% (VSS)
Cell area                  4,032.2 um2         4,032.2 um2
Wire                       421,251 um          421,251 um
Power at the workload      217.02 mW           217.02 mW
``levels``                 fail (linked tile)  pass
=========================  ==================  ==================

The control draw of the mutants check counts one survivor, the ``s2_emit``
reset mutant of tile (3, 3) at ``rtl/tile/pe_tile.sv`` line 296, which ``make
mutant-proof`` proves equivalent at the tile's ports. The draw still passes
with 19 of 20 caught (95% against 70%).

Own checks of the top, from the run's log:

==========================  =====================================================
Check                       Result
==========================  =====================================================
``make scan-sim``           pass: 19 chains, 43,916 flops, each out after its length
``make reset-check``        pass: 12 control outputs known after 4 resets of 10 ns
``make cell-mix``           pass: SLVT 0.84% of the top's 24,845 cells
``make flat-timing``        pass, both modes: setup +36.9 ps at SS (func),
                            +437.9 ps (shift); hold +1.4 ps at FF (func), +1.8 ps
                            (shift); 3,832 endpoints across a tile boundary,
                            worst +4.6 ps, none failing
``make boundary-skew``      pass: 22.5 ps at SS and 29.3 ps at FF, 0 of 4,248
                            pairs over 30 ps
==========================  =====================================================

The worst paths of the flat run at SS and FF::

    worst setup 36.9 ps: row_out_ready[2] to g_row[2].u_out.row_out_data[31]$_DFFE_PP_/D
    worst setup 37.3 ps: row_out_ready[0] to g_row[0].u_out.row_out_data[26]$_DFFE_PP_/D
    worst hold 1.4 ps: row_in_data[89] to g_row[2].u_in.in_data_q[25]$_DFF_P_/D
    worst hold 1.8 ps: u_store.g_column[2].captured[120]$_DFF_P_/QN to u_sequencer.outer_last[5]$_DFF_P_/SI
    boundary tile_to_top: 2168 endpoints, worst hold 4.6 ps, g_column3.u_tile_r2_c3/res_out_data[25]$_SDFF_PP0_/QN to g_row[2].u_out.g_entry[14].entry[25]$_DFF_P_/D

and the worst pairs of the boundary skew check::

    worst skew -22.5 ps (521.6 to 544.2): g_column3.u_tile_r2_c3/res_out_data[23]$_SDFF_PP0_/CLK to g_row[2].u_out.g_entry[11].entry[23]$_DFF_P_/CLK
    boundary tile_to_top: 2088 register pairs, 0 over 30 ps, worst skew -29.3 ps (333.0 to 362.3), g_column3.u_tile_r0_c3/res_out_valid$_SDFF_PP0_/CLK to g_row[0].u_out.count[0]$_SDFF_PN0_/CLK

The setup paths start at ``row_out_ready``, whose 450 ps input budget leaves
the output registers' load enable little room. The hold paths end at row 2's
input registers, where the ECO stage's hold rounds stop once every path keeps
1 ps. After the run, on the same build, ``make top-tile-offsets`` gave the tile
pins plus insertion at +1.4 to +8.6 ps from the register mean at SS, -8.1 to
-1.6 ps at TT and -12.6 to -6.6 ps at FF, and ``make top-risk-paths`` printed
exactly the lines of run 13f. The routed picture in the README is this run's
GDS (``make top-routed-picture``, drawn from this build).

.. image:: pictures/pea_array-routed.png

The routed top of run 14, M2 to M7 (``make top-routed-picture``).

What was not run
----------------

The release run does not write ``runs/signoff.csv``, since ``signoff``
refuses ``--record`` with ``--release``. Its record check compared the run's
figures with the rows already in that file (the top's from run 13e) and
passed. The DRC
deck ran on a sample of the windows that the sign-off command draws (36 of 49
in the tile, 384 of 1,920 in the top). ``make views``, which also writes the
summary and compares the array's views with flat timing, is not part of
``make signoff``. It was run in the same clone afterwards (4.5 minutes at 4
threads) and passed::

    slow setup: 402 port checks, worst view excess +0.1 ps, worst loss to on-chip variation +182.2 ps
    slow hold: 402 port checks, worst view excess +0.2 ps, worst loss to on-chip variation +40.2 ps
    fast hold: 402 port checks, worst view excess +0.1 ps, worst loss to on-chip variation +26.4 ps
    PASS view comparison at slow, typical, fast: no view gives more slack than flat timing by over 1 ps

The typical corner is timed by sign-off but not by the flat checks,
which read SS and FF only.
