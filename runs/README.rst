Runs
====

Each row is one flow run of a level. Figures are at the SS corner for setup
and the FF corner for hold, from the flow's own reports at the stage reached.
Records of the runs that decided something are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Note
   * - pe_tile-01
     - placed
     - +146.2
     - 0
     - not judged
     - not routed
     - not run
     - 2296.8
     - every Vt open, die 68.04 um, 52.9% placed
   * - pe_tile-02
     - placed
     - +150.6
     - 0
     - -40.1 (ideal clocks)
     - not routed
     - not run
     - 2262.4
     - LVT synthesis, die 63.45 um, 60.2% placed
   * - pe_tile-03
     - placed
     - +183.8
     - 0
     - -39.2 (ideal clocks)
     - not routed
     - not run
     - 2261.1
     - supplies joined, RVT barred from repair
   * - pe_tile-04
     - placed, tree trial
     - +177.7 placed, +63.8 after tree
     - 0
     - +3.6 after tree
     - not routed
     - not run
     - 2261.2 placed, 2425.4 after tree
     - die 64.80 um, 57.6% placed, 61.8% after tree, SLVT 0.5%
   * - pea_array-01a
     - placed (stand-in tile)
     - +88.2
     - 0
     - +14.8 (ideal clocks)
     - not routed
     - not run
     - not recorded
     - stand-in 74 um tile LEF, every Vt open
   * - pea_array-01b
     - placed (stand-in tile)
     - +7.7
     - 0
     - +14.6 (ideal clocks)
     - not routed
     - not run
     - not recorded
     - LVT synthesis, chain ends moved beside their pins
   * - pea_array-02
     - placed
     - +33.0
     - 0
     - +14.6 (ideal clocks)
     - not routed
     - not run
     - not recorded
     - placed tile views, worst path the advance decision
   * - pea_array-03
     - placed
     - +72.9
     - 0
     - -11.4 (ideal clocks)
     - not routed
     - not run
     - not recorded
     - routed tile views, setup repair hook
   * - pea_array-04
     - placed
     - +80.6
     - 0
     - -11.4 (ideal clocks)
     - not routed
     - not run
     - 2958.7 (own cells)
     - north pins between the middle SRAMs, die 479.2 x 399.3 um, 40.6% with macros
   * - pea_array-05
     - clock tree
     - +13.6 (estimated)
     - 0
     - +9.6 (estimated)
     - not routed
     - not run
     - 4137.8 (own cells)
     - trunk to 16 tile pins, spread 0.5 ps; 10,167 hold buffers behind a register tree spread 100 to 200 ps
   * - pea_array-06
     - global route (detailed route running)
     - +0.04
     - 0
     - -0.29
     - 0 (2.51% usage)
     - not run
     - 4163.6 (own cells)
     - repair at zero margin, 300 more hold buffers, 41.3% with macros and taps; trunk spread 3.3 ps SS
   * - pea_array-07
     - routed and filled
     - +26.6
     - 0
     - -15.4
     - 0
     - 0 router markers
     - 4163.6 (own cells)
     - extracted, read per corner; trunk spread 19.7 ps SS, tile pins 50 ps late at SS; sign-off not reached
   * - pea_array-08
     - placed
     - +63.3 (with 50 ps in hand)
     - 0
     - not judged
     - not routed
     - not run
     - 3110.9 (own cells)
     - context register regions beside each SRAM, chains grouped by clock gate
   * - pea_array-08
     - clock tree
     - +11.7 (estimated)
     - 0
     - +9.9 (estimated)
     - not routed
     - not run
     - 3817.6 (own cells)
     - 3,673 hold buffers; 7 trunk delay buffers, offset +16.9 ps SS, -19.4 ps FF
   * - pea_array-08
     - global route
     - -3.7
     - -10.2
     - 0 after 31 hold buffers
     - 0 (3.66% usage)
     - not run
     - 3824.8 (own cells)
     - clock nets on M4 to M7
   * - pea_array-08
     - routed, swap ECO, filled, GDS
     - +19.0 (ECO's own extraction); -2.4 in the flow's final report
     - -2.7 (final report)
     - 0.0 (ECO); +0.3 (final report)
     - 0
     - 0 router markers; sign-off deck 16,150 markers in 4 rules and 5 missing stubs (``pea_array-signoff-08.txt``)
     - 3824.8 (own cells)
     - boundary offset +0.1 ps SS, -1.2 ps FF after RVT swaps on six levels of the register tree; record ``pea_array-08-context-regions.rst``
   * - pea_array-08f
     - run 08's routed database through the corrected ECO stage, GDS
     - -2.4 (final report, mixed SDC)
     - not recorded
     - +0.3 (final report)
     - 0
     - 37,346 router patches kept; sign-off LVS, routing check and DRC deck pass (``pea_array-signoff-08f.txt``)
     - 3824.8 (own cells)
     - same swaps as run 08; record ``pea_array-08-context-regions.rst``
   * - pea_array-09
     - placed (``make signoff``, clean clone)
     - +66.5
     - 0
     - not judged
     - not routed
     - not run
     - 3585.2 (flow's standard-cell area, taps included)
     - synthesis identical to run 08; 1,467 slew buffers with 25% in hand; straps 0.5 um from each macro
   * - pea_array-09
     - clock tree
     - +14.3 (estimated)
     - 0
     - -6.5 (estimated, after legalising)
     - not routed
     - not run
     - 4018.1 (flow's standard-cell area, taps included)
     - 2,629 hold buffers; 16 of 36 port-register leaves refed, worst port register 27.7 ps from the mean (estimate, SS); 7 trunk delay buffers
   * - pea_array-09
     - global route
     - +2.0
     - 0
     - -0.2 after 227 hold buffers
     - 0
     - not run
     - 4258.9 (flow's standard-cell area, taps included)
     - reset ports timed as in shift mode
   * - pea_array-09
     - routed, swap ECO, filled, GDS, whole sign-off
     - +10.4 (final report); +20.7 (sign-off)
     - 0
     - -2.2 (final report and sign-off, 5 endpoints)
     - 0
     - 0 router markers; sign-off DRC deck, routing check and LVS pass
     - 3833.4 (own cells)
     - boundary offset +10.7 ps SS, -23.2 ps FF, no tree swap; SIGNOFF FAIL on hold -2.2 ps and one slew pin; record ``pea_array-09-clean-rebuild.rst``
   * - pea_array-10a
     - placed, from run 09's resized placement
     - +62.7
     - 0
     - not judged
     - not routed
     - not run
     - 3585.2 (flow's metric, read before the placement hook)
     - trial of the run 10 flow: ``repair_design -max_wire_length 150`` found 137 long wires and 60 slew violations, 333 buffers in 167 nets
   * - pea_array-10a
     - clock tree
     - +14.4 (estimated)
     - 0
     - -6.6 (estimated, after legalising)
     - not routed
     - not run
     - 4066.5
     - SLVT trunk with 10 SLVT delay stages, offset -0.5 ps SS and -11.2 ps FF (run 09: +18.2 and -18.2); port leaves judged at both corners, 16 refed, one emptied buffer removed; 2,530 hold buffers
   * - pea_array-10a
     - global route
     - +0.8
     - 0
     - +5.0 after 307 hold buffers (5 ps margin)
     - 0
     - not run
     - 4298.5
     - hold margin of 10 ps on the 2,152 registers fed from tile outputs left 5 endpoints below zero on this database
   * - pea_array-10e
     - run 09's routed database through the ECO stage with delay cells
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - stopped
     - not recorded
     - four new or resized cells legalised, then the detailed router worked over the whole die and stopped 14 minutes in with DRT-1231 on a pin the ECO had not touched; the delay-cell round is off in the flow since
   * - pea_array-10
     - placed (``make signoff`` from an empty build, clean clone, commit ``e5bc092``)
     - +57.5 (placement report)
     - 0
     - -17.4 (estimated, before the tree)
     - not routed
     - not run
     - 3207.0 (own cells, taps apart)
     - tile rebuilt on its new budgets (setup +90.0 ps, SIGNOFF PASS); 1,465 slew buffers, then 321 in 162 long nets
   * - pea_array-10
     - clock tree
     - +22.7 (estimated)
     - 0
     - -3.2 (estimated, after legalising)
     - not routed
     - not run
     - 4066.5 (flow's metric)
     - SLVT trunk, 10 SLVT delay stages, offset +1.8 ps SS and -9.6 ps FF; 26 port leaves refed, two emptied buffers removed; 4,416 hold buffers with the 10 ps tile-output margin
   * - pea_array-10
     - global route
     - not recorded
     - 0
     - +5.2 after 253 hold buffers (5 ps margin)
     - 0
     - not run
     - 4438.3 (flow's metric)
     - overflow 0
   * - pea_array-10
     - routed, swap ECO, filled, GDS, sign-off and own checks
     - +22.8 (final report)
     - 0
     - -1.7 (final report and sign-off, 3 endpoints)
     - 0
     - 0 router markers in 60.5 min at 12 threads; sign-off DRC and LVS pass
     - 4012.8 (own cells)
     - routed offset +15.5 ps SS, -1.6 ps FF; sign-off ended by the out-of-memory killer before IR and routing, slack the only failure reported; flat timing -1.7 ps on 3 top-only endpoints, none across a tile boundary; record ``pea_array-10-signoff-run.rst``
   * - pea_array-10b
     - run 10's routed database through the ECO stage of commit ``1883a4e``, GDS
     - +8.5 (final report); +23.1 (sign-off)
     - 0
     - +0.1 (final report); +0.076 (sign-off)
     - 0
     - sign-off DRC deck, routing check and LVS pass
     - 4012.8 (own cells)
     - three capture clock buffers to SLVT ended the hold misses; whole sign-off run SIGNOFF PASS (29 checks, ``pea_array-signoff-10b.txt``); ``make flat-timing`` passes; boundary skew 69.6 ps SS, 46.3 ps FF
   * - pe_tile-11
     - GDS, in the release run
     - +90.0 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - sign-off DRC deck, routing check and LVS pass
     - 2408.6
     - identical to run 10; SIGNOFF PASS under ``--release`` with the committed views and five faults (``pe_tile-signoff-11-release.txt``)
   * - pea_array-11
     - GDS, in the release run at ``b6fbc4c``
     - +23.2 (ECO stage); +23.6 (flat)
     - 0
     - +0.0 (ECO stage); -0.77 (sign-off)
     - 0
     - sign-off DRC deck passes
     - not read
     - trunk branches on separate lines (tile offsets -1.4 to +8.6 ps SS), 181 boundary leaves moved; sign-off hold misses on three input-port paths; boundary skew 62.5 ps SS, 53.3 ps FF; record ``pea_array-11-release-run.rst``
   * - pea_array-11c
     - run 11's routed database through the ECO stage of ``ddd6bd2``, GDS
     - +23.2 (ECO stage)
     - 0
     - +1.1 (ECO stage); -0.77 (sign-off ``--only slack``)
     - 0
     - not run
     - not read
     - the corrected slack bound keeps 1 ps in the stage, but sign-off still misses the same path: the stage, with both corners loaded, sets the input budgets against another reference register than sign-off does at FF alone (found in run 11d); record ``pea_array-11-release-run.rst``
   * - pea_array-11d
     - run 11's routed database through the ECO stage with the corner-limited port budgets (the budget part of ``b49f190``, run before the clock trim was written), GDS
     - +23.6 (ECO stage, SS budgets); +23.6 (sign-off)
     - 0
     - +1.0 (ECO stage, FF budgets); +1.03 (sign-off ``--only slack``)
     - 0
     - not run
     - not read
     - the hold rounds read the SDC with the port budgets of the corner they judge, as sign-off does; the three input-port misses are gone and the pending hold row has nothing left under it
   * - pea_array-12t, 12u
     - run 11's routed database through the ECO stage with the routed clock trim's first step (new buffers and feeds, incremental route); stopped in detailed routing
     - not reached
     - not reached
     - not reached
     - 0 (incremental global route)
     - 800 violations after the first iteration, 711 after the second
     - not read
     - the step chose 2 delay buffers at column 3's clock gate and fed 14 row 2 FIFO entry gates from one level up; the incremental detailed route took the whole die (21 GB, about 20 minutes an iteration), then stopped with DRT-1231 on an untouched scan pin and began a full route; the step is off since (record ``pea_array-12-boundary-leaves.rst``)
   * - pea_array-12
     - run 11's placed top from the tree stage to GDS at ``7015c45`` (boundary step at M7 against each tile port's latency, routed trim by swaps)
     - +43.4 (ECO stage); +43.4 (sign-off ``--only slack``)
     - 0
     - +1.1 (ECO stage); +1.05 (sign-off ``--only slack``, passes)
     - 0 (global route)
     - detailed route 0 violations
     - not read
     - boundary skew 61.4 ps SS (276 pairs over 30 ps), 52.1 ps FF (132 over): column 3's distribution registers nearer, the FIFO control registers and row 2's entries still late; the swaps read stale arrivals and swapped nothing; flat timing hold -2.1 ps on one tile-to-FIFO endpoint; record ``pea_array-12-boundary-leaves.rst``
   * - pea_array-12s
     - run 12's routed database through the ECO stage at ``d2ffc61`` (trim swaps with updated timing); stopped after the stage
     - +4.7 (ECO stage, after the hold rounds; +49.9 after the trim)
     - 0
     - +1.1 (ECO stage)
     - not rerouted
     - not run
     - not read
     - 91 clock cells swapped; boundary skew in the stage's flat session 51.3 ps SS with 3 pairs over 30 ps, 48.6 ps FF with 20 over (routed before the trim: 275 and 130); left over: row 2's ``near_full`` and ``u_flow.tile_stall``; record ``pea_array-12-boundary-leaves.rst``
   * - pea_array-12v
     - run 12's routed database through the ECO stage at ``11e83dc`` (hold rounds keep 5 ps of setup at SS under the slow corner's budgets; trim leaves the budgets' reference clock paths alone); stopped after the stage
     - +45.1 (ECO stage, after the hold rounds)
     - 0
     - +1.1 (ECO stage)
     - not rerouted
     - not run
     - not read
     - same 91 swaps and boundary skew as run 12s; 4 RVT swaps put back for setup; record ``pea_array-12-boundary-leaves.rst``
   * - pea_array-12w
     - run 12's routed database through the ECO stage at ``f303c3c`` (trim step 3: shared clock buffers); stopped after the stage
     - +35.5 (ECO stage, after the hold rounds)
     - 0
     - +1.0 (ECO stage)
     - not rerouted
     - not run
     - not read
     - 6 shared buffers swapped after 91 single-leaf swaps; boundary skew in the stage's flat session 45.0 ps SS with 3 pairs over 30 ps, 46.0 ps FF with 8 over; left over: row 2's ``near_full``, ``u_flow.tile_stall`` at FF, ``u_core_reset.rst_n`` at SS; record ``pea_array-12-boundary-leaves.rst``
   * - pea_array-12z
     - run 12's routed database through the ECO stage at ``2e29afb`` (trim windows from every partner of a register); stopped after the stage
     - +6.7 (ECO stage, after the hold rounds)
     - 0
     - +1.2 (ECO stage)
     - not rerouted
     - not run
     - not read
     - 94 single-leaf and 2 shared swaps; boundary skew in the stage's flat session 45.0 ps SS with 3 pairs over 30 ps, 46.0 ps FF with 20 over; runs 12s to 12y had read one partner a register and their windows were too wide; record ``pea_array-12-boundary-leaves.rst``
   * - pea_array-13
     - ``make signoff`` from an empty build at ``11e83dc`` (clean clone, lock compared); top identical to run 12 to the routed database
     - +45.1 (sign-off), +45.1 flat
     - 0
     - +1.09 (sign-off), +0.8 flat, both modes
     - 0
     - sign-off DRC, LVS and routing pass
     - 4019.6 (sign-off's cell area)
     - tile SIGNOFF PASS (29); top SIGNOFF FAIL, 29 passing, ``rebuilt`` failing on run 11's committed views (``--only rebuilt`` passes with run 13's); flat timing passes; boundary skew 51.3 ps SS (3 over), 48.6 ps FF (20 over); record ``pea_array-13-signoff-run.rst``
   * - pea_array-13c
     - run 12's placement through the tree stage and global route at ``a26abff`` (boundary leaves in up to three passes), then detailed route and the ECO stage at ``3b36e4b``; stopped after the ECO stage
     - +30.3 (tree stage, estimated); +31.4 (ECO stage, after the hold rounds)
     - 0
     - -7.2 (tree stage, estimated, before global-route repair); +1.2 (ECO stage)
     - 0 overflow; 0 after detailed route (68.1 min)
     - not run
     - not read
     - at the estimate: worst boundary register 34.1 ps from its tiles at SS (run 12: 45.1), 28.8 ps at FF (41.4); ``near_full`` and ``tile_stall`` no longer over 30 ps routed; boundary skew in the ECO stage's flat session 37.1 ps SS (209 pairs over 30 ps), 39.4 ps FF (234 over), all row 2 output FIFO entries, whose clock path took 8.9 fF of coupling on one net; record ``pea_array-12-boundary-leaves.rst``
   * - pea_array-13d
     - run 13c's tree-stage database through global route at ``5e89fca`` (inner clock nets at double spacing), detailed route and the ECO stage; stopped during the final stage
     - +37.2 (ECO stage, after the trim)
     - 0
     - +1.4 (ECO stage)
     - 0 overflow; 0 after detailed route (93.5 min)
     - not run
     - not read
     - routed before the trim 49.1 ps SS (254 pairs over 30 ps), 40.3 ps FF (123 over); after the trim 22.5 ps SS (0 over), 30.8 ps FF (5 over: row 0 FIFO ``count`` against tile (0, 3)); record ``pea_array-12-boundary-leaves.rst``
   * - pea_array-13e
     - run 13d's routed database through the ECO stage at ``c80d16e`` (shared swaps against the limit less 3 ps), final, GDS, the top's views and own checks
     - +36.9 flat (func, SS)
     - 0
     - +1.4 flat (func, FF), +1.8 (shift)
     - 0 (run 13d's route)
     - not run
     - not read
     - ``make boundary-skew`` passes: 22.5 ps SS, 29.3 ps FF, 0 of 4,248 pairs over 30 ps; ``make flat-timing`` passes both modes; the committed top views are this run's (``--only rebuilt`` 7 of 7); top sign-off run (``-j 14 --record``, 69 min): SIGNOFF FAIL, 28 passing, ``electrical`` (one pin 321.6 ps against 320 ps at SS) and ``levels`` (linked older tile report) failing, setup +36.9 ps, hold +1.39 ps (``pea_array-signoff-13e.txt``); record ``pea_array-12-boundary-leaves.rst``
   * - pea_array-13f
     - run 13d's routed database through the ECO stage at ``7b9b955`` (slew round at SS)
     - +36.9 (ECO stage)
     - 0
     - +1.4 (ECO stage)
     - 0 (run 13d's route)
     - not run
     - not read
     - slew round: 10 input pins over 304 ps, 3 drivers to SLVT; ``wire4968/A`` 321.6 to 315.6 ps; then final, GDS and views: ``make boundary-skew`` (22.5 / 29.3 ps) and ``make flat-timing`` pass; the committed top views are this run's (``f0001cc``); no sign-off run; record ``pea_array-12-boundary-leaves.rst``
   * - pe_tile-14
     - GDS, in the release run
     - +90.0 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - sign-off DRC deck, routing check and LVS pass
     - 2408.6
     - identical to runs 10 and 13; SIGNOFF PASS under ``--release`` (30 checks, five faults); own checks pass (``pe_tile-signoff-14-release.txt``)
   * - pea_array-14
     - ``make signoff JOBS=14 SIGNOFF_FLAGS=--release`` from an empty build at ``8076c05`` (clean clone, lock compared), GDS, views, sign-off and own checks; 4 h 27 min
     - +36.9 (sign-off and flat)
     - 0
     - +1.39 (sign-off), +1.4 flat (func), +1.8 (shift)
     - 0
     - 0 router violations; sign-off DRC, LVS and routing pass
     - 4032.2 (sign-off's cell area)
     - release run: both levels SIGNOFF PASS under ``--release`` (top 32 checks, three faults); every stage's database equals that of runs 13c, 13d and 13f; ``make flat-timing`` and ``make boundary-skew`` (22.5 ps SS, 29.3 ps FF) pass; record ``pea_array-14-release-run.rst``
   * - pea_array_compact-01
     - placed in four passes, tree stage, global route; second branch placed again, tree, global route
     - +47.0 placed (third pass); -217.8 in repair at global route; second branch -136.4 (16 endpoints)
     - not read
     - -10.5 after the tree stage
     - 0 after 21 rounds
     - not routed
     - 3,359.8 placed (19,234 own cells)
     - the derivative's first build on run 14's tile; fences failed legalization, moved registers alone overflowed by 48,915, the staging buffer's nets crowd the strip over the SRAM halves; record ``pea_array_compact-01-placement.rst``
   * - pea_array-15
     - ``make signoff JOBS=14 SIGNOFF_FLAGS=--record`` from an empty build at ``5ec0cc9`` (row input ready mend, acknowledge bound); ECO stage crashed and was run again at ``0cf17b8``; views, own checks and sign-off without ``--record``
     - +29.1 (ECO stage and flat)
     - 0
     - -15.8 (ECO stage and flat, column 0's SRAM address)
     - 0
     - 0 router violations; sign-off DRC and LVS pass
     - not read
     - tile SIGNOFF PASS, figures equal to run 14's; top misses hold at FF (SRAM clock pin 92.9 um from its leaf) and boundary skew at FF (35.0 ps); record ``pea_array-15-rebuild.rst``
   * - pea_array_compact-04
     - from synthesis with the row input ready mend, on run 15's tile, in a clean clone at ``cdac946``; ECO stage at ``0cf17b8`` with the output FIFO hold rounds; views at ``9ebce48``; sign-off ``--record`` and own checks, sign-off again alone at ``95f3bd5``
     - +52.0 (ECO stage)
     - 0
     - +0.4 (ECO stage, 20 ps margin at the output FIFOs), +1.1 with the shared margin
     - 0
     - 0 router violations
     - not read
     - flat timing passes (hold +1.5 ps at FF), boundary skew passes (20.2 ps SS, 19.9 ps FF), routed floorplan check fails (one SRAM output register one row below its region in columns 2 and 3, placed so by the detailed placer); sign-off killed for memory beside run 15's, then run alone: SIGNOFF FAIL, 29 passed, clock-pin slew at TT (75.8 ps) and the fault check that rests on the floorplan check; record ``pea_array_compact-04.rst``
   * - pea_array-16
     - tree stage onward at ``57f4bbb`` (each SRAM clock pin on its own buffer, port leaves with up to two more chain buffers) on run 15's placement, in a clean clone; views, own checks and sign-off without ``--record``
     - +12.3 (ECO stage and flat)
     - 0
     - +1.1 (ECO stage), +1.09 flat
     - 0
     - complete, 419,392 um
     - not read
     - hold met; boundary skew at FF 38.5 ps (row 3's ``near_full``) and transition at SS 334.8 ps (``wire4953/A``) missed; sign-off SIGNOFF FAIL with 28 passing (electrical on that pin, rebuilt with the kept views, record); record ``pea_array-16-sram-clocks.rst``
   * - pea_array-16e
     - run 16's routed top, ECO stage again at ``e0d4e6d`` with ``ECO_REROUTE=1``
     - not reached
     - not reached
     - not reached
     - not reached
     - incremental detailed route over the whole die: 1,757 violations, then 1,743; stopped in its third pass
     - not read
     - not converging, stopped after 45 minutes of routing; the step stays off; record ``pea_array-16-sram-clocks.rst``
   * - pea_array-17
     - tree stage onward at ``a5ace56`` (boundary splits of shared late leaves, slew repair over 110 um with 40% in hand after the tree) on run 15's placement, in a clean clone; views committed, own checks and sign-off with ``--record``
     - +19.9 (ECO stage, flat and sign-off)
     - 0
     - +1.2 (ECO stage), +1.23 flat and sign-off
     - 0
     - complete, 424,580 um
     - 4116.5 (sign-off's cell area)
     - sign-off SIGNOFF PASS with 30 checks (worst transition 243.7 ps at SS); boundary skew at FF 35.7 ps missed (nine row 3 output FIFO registers on ``clknet_leaf_43``, no split gained); record ``pea_array-17-boundary-splits.rst``
   * - pea_array-18
     - tree stage onward at ``74e7b28`` (boundary splits with up to three extra chain buffers on an early feed) on run 15's placement; stopped after global route
     - not kept
     - not kept
     - not kept
     - 0
     - not routed
     - not read
     - row 3's two shared leaves split from ``clkbuf_1_0_1_clk_core_regs`` with five buffers, within 8 ps of their tiles on the estimate; no record kept beyond ``doc/closure.rst``; run 20 repeats its tree stage
   * - pea_array-19
     - ``make signoff JOBS=14`` from an empty build in a clean clone at ``ebb691b``; stopped in the top's final report, then ``make top-final top-gds``, ``make views-top`` and the top's checks on the same build
     - +19.9 (ECO stage and flat)
     - 0
     - +1.2 (ECO stage), +1.23 flat
     - 0
     - 0 router violations, 424,580 um
     - not read
     - tile SIGNOFF PASS, 30 checks, record compared; top's figures equal to run 17's; boundary skew at FF 35.7 ps missed (9 pairs); top sign-off ended by the kernel for memory after 15 checks passed, no verdict; its ``clocks`` check alone passes (port registers 43.6 ps at SS); record ``pea_array-19-clean-build.rst``
   * - pea_array-19p
     - ECO stage alone (``make top-fill``) on run 19's routed database, with the clock trim of ``0277819`` (less its last edit: step 3's guard then read only the port registers below the swapped buffer) and ``CLOCK_TRIM_PORT_AIM_PS=25``, as a trial
     - +27.4 (ECO stage)
     - 0
     - +1.1 (ECO stage)
     - 0
     - not routed again
     - not read
     - port registers +42.6 to +29.0 ps at SS, +34.7 to +28.4 ps at FF (ECO stage's measure); boundary skew at FF 38.4 ps after the step 3 guard put back two shared swaps; not carried on; described in ``doc/closure.rst``
   * - pea_array-20
     - tree stage onward at ``0277819`` (boundary splits with extra chain buffers) on run 15's placement, ECO stage at ``ae283ed`` (port registers held within 35 ps), in a clean clone
     - +11.4 (ECO stage and flat)
     - 0
     - +1.1 (ECO stage), +1.12 flat
     - 0
     - 0 router violations, 424,949 um
     - not read
     - own checks all pass: boundary skew 20.6 ps SS, 25.1 ps FF, flat setup +11.4 ps, hold +1.12 ps; port registers within 37.2 ps at SS on the ECO stage's measure; views committed; sign-off with ``--record``: 24 checks passed, ``clocks`` among them; ``routing``, ``ir``, ``drc``, ``lvs`` and others not reported when the session ended, no verdict; record ``pea_array-20-port-trim.rst``
   * - pe_tile-21
     - GDS, in the release run of ``aef3bba``
     - +90.0 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - sign-off DRC deck, routing check and LVS pass
     - 2408.6
     - identical to runs 14 and 19; SIGNOFF PASS under ``--release`` (30 checks); own checks pass (``pe_tile-signoff-21-release.txt``)
   * - pea_array-21
     - ``make signoff JOBS=14 SIGNOFF_FLAGS=--release`` from an empty build in a clean clone beside the lock at ``aef3bba``; GDS, views and own checks; the top sign-off run stopped after ``rebuilt`` and ``lock``, and the checks that run 20 never reported run alone
     - +11.4 (ECO stage and flat)
     - 0
     - +1.1 (ECO stage), +1.12 flat
     - 0
     - 0 router violations, 424,949 um (196.6 min, 24.5 GB)
     - not read
     - tile SIGNOFF PASS under ``--release``; the top's databases and views equal run 20's; own checks all pass (boundary skew 20.6 ps SS, 25.1 ps FF); sign-off ``lvs`` passes, ``routing``, ``ir``, ``drc``, ``levels``, ``goals`` and ``faults`` not reported when the session ended, no top verdict (``pea_array-signoff-21-partial.txt``); record ``pea_array-21-release-run.rst``
