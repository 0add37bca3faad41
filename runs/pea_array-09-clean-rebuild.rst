pea_array 09: both levels from a clean checkout by make signoff
===============================================================

Run 09 is the first ``make signoff`` of the whole design from a clean clone:
the tile from its sources to GDS, its sign-off run and own checks, then the
top from synthesis to GDS, its sign-off run and own checks. The clone was made
at commit ``35498af`` and ``make signoff-tile JOBS=6`` built the tile; the
clone was then fast-forwarded to commit ``5404189`` (changes to the top's
flow only) and ``make signoff JOBS=8`` run in it. That second call found every
tile stage up to date by content, wrote the tile's views again, ran the
tile's sign-off and own checks again and built the top from synthesis.

Tile: the final netlist is identical to run pe_tile-06's and the sign-off run
gives SIGNOFF PASS, with scan shift, the reset check, the stage table and the
cell mix passing. The top's synthesis is identical to runs 07 and 08.

Changes in the top's flow since run 08, each from a finding of run 08's
sign-off:

- the flow SDC gives the reset ports the input budgets of the shift mode in
  place of the bound and hold exception, so that their hold is repaired
  (run 08: -111.8 ps at SS in shift mode on ``rst_core_n``);
- ``repair_design`` keeps 25% of the slew limit in hand (run 08: extracted
  slew up to 368 ps against 320 on nets that the estimate had passed);
- the core grid's straps stop 0.5 um from each macro instead of at the rows'
  halo of 1.08 um, so that the last rail under each tile and SRAM edge gets
  its vias (run 08: 2.56% drop on VDD along that rail under tile (1,1), fed
  only from the channel ends);
- late port-register leaves are fed from nearer the root through chains of
  buffers (``flow/pea_array/port_leaves.tcl``; run 08: the row 3 output FIFO
  78 ps after the register mean at SS);
- the ECO stage extracts in a session of its own, so that the router's patches
  stay in the database (run 08f).

==================================  =================  =================
Figure                              Run 08             Run 09
==================================  =================  =================
Slew repairs at placement           966 buffers,       1,467 buffers,
                                    413 nets           468 nets
Port leaves refed (tree stage)      none               16 of 36, worst
                                                       port register
                                                       27.7 ps from the
                                                       mean (estimate, SS)
Hold buffers after the tree         3,673              2,629
Worst setup after the tree (SS)     +11.7 ps           +14.3 ps
Hold repair at global route         31 buffers         227 buffers
Detailed route                      61 min, 0 markers  83 min, 0 markers
                                                       (a CI run beside it)
Signal wire, routed                 401,382 um         416,018 um
Boundary offset, routed (SS / FF)   +64.6 / +22.4 ps   +10.7 / -23.2 ps
==================================  =================  =================

The routed boundary offset was inside the window, so the ECO stage swapped no
tree level. Its hold rounds at FF (``5_2_eco.txt``)::

    routed
      slow setup 46.2 ps, hold 13.1 ps
      fast setup 246.7 ps, hold -8.1 ps
    boundary offset +10.7 ps slow, -23.2 ps fast, mean -6.3 ps
    hold round 1: 48 endpoints below zero at FF, 27 buffers to RVT, worst now -4.0 ps
    hold round 2: 6 endpoints below zero at FF, 1 buffers to RVT, worst now -2.2 ps
    hold round 3: 5 endpoints below zero at FF, 0 buffers to RVT, worst now -2.2 ps
    after the swaps
      slow setup 21.5 ps, hold 13.1 ps
      fast setup 246.7 ps, hold -2.2 ps

so five capture registers of the row 3 output FIFO (``g_entry[*].entry[2]``)
were left 2.2 ps short of hold at FF in the flow's extracted view, with no
buffer left on their paths to swap.

Final report of the flow (``6_top_summary.txt``)::

    slow setup wns 10.4 ps, tns 0.0 ps, hold 13.1 ps
    fast setup wns 245.6 ps, tns 0.0 ps, hold -2.2 ps
    own cell area 3833.4 um2, macros 72802.6 um2, utilization 40.85%

Sign-off
--------

The top's sign-off run (``pea_array-signoff-09.txt``, 96 minutes at 8 cores
beside the own checks) ends in SIGNOFF FAIL with 22 checks passing. Against
run 08:

====================================  ====================  ====================
Item                                  Run 08                Run 09
====================================  ====================  ====================
Setup at SS, func                     +8.4 ps               +20.7 ps
Hold at FF, func                      +0.3 ps               -2.2 ps (5 endpoints)
Hold, shift                           -111.8 ps at SS       -2.2 ps at FF (the
                                      (reset ports)         same 5 endpoints)
Signal slew                           35 pins, 368 ps       1 pin, 322.9 ps
Clock-pin slew at TT                  57.9 ps               58.2 ps
Port registers from the mean (SS)     77.9 ps               46.1 ps (35.9 TT,
                                                            34.1 FF)
Static IR drop at the bumps           VDD 2.56%             VDD 1.15%, VSS 1.27%
Routing check, DRC deck, LVS          fail (lost patches)   pass
====================================  ====================  ====================

The DRC, IR, clocks and routing checks fail only on their pending rows, which
were written from run 08 and which nothing fails under any more::

    FAIL  clocks       16 of 17 items passed, 5006 s
            fail pending/*: nothing fails under the pending row pea_array:clocks: remove the row

Two items stay open:

- hold at FF in both modes, -2.2 ps on five registers of the row 3 output
  FIFO (``g_entry[*].entry[2]``) fed from ``g_column3.u_tile_r3_c3/res_out_data[2]``
  through one RVT hold buffer, the same figure as the flow's final report;
- signal slew at SS on ``_18197_/Y``, 322.9 ps against 320: the inverter
  drives ``context_data[235]`` 226 um down from the north strip.

The mutant draw leaves the same control survivor as run 08 (a tile's
``s2_emit`` reset, 19 of 20 control mutants caught).

Own checks
----------

Run beside the sign-off run by ``make signoff``:

- scan shift: 19 chains and 43,916 flops, each out after exactly its length;
- reset check: 12 control outputs known after 4 resets;
- cell mix: SLVT 0.43% of 22,426 cells;
- flat timing fails: func setup +12.8 ps at SS, func hold -16.1 ps at FF on
  596 endpoints (tile outputs into the top's registers and input ports into
  the port registers), tile-boundary hold -8.9 ps at FF on 462 of 3,832,
  shift setup +434.1 ps and shift hold -8.9 ps. It also reports one driver
  without parasitics, ``wire4828/Y``: the tree's repair buffer whose only load
  was the leaf that ``port_leaves.tcl`` refed, left driving an empty net;
- boundary skew fails: 48.7 ps at SS (769 of 4,248 pairs over 30 ps) and
  62.2 ps at FF (997 over), against 96.7 and 77.8 ps in run 08; it reports the
  same driver.

The tile pins lead the register mean by 23.2 ps at FF after the routed
database's offset (+10.7 ps SS, -23.2 ps FF) was judged on the mean of both
corners, and the flat view of the tile adds its own margin on top, which is
where most of the flat hold misses come from. Sign-off, reading the tile's
Liberty views, finds only the five FIFO endpoints.

Next steps that these figures call for: a delay cell on the five FIFO inputs
with incremental routing of those nets, a buffer on the long context_data
nets, the port-leaf refeed judged at both corners and with the emptied
buffer removed, and the boundary offset balanced so that FF is not left at
-23 ps.
