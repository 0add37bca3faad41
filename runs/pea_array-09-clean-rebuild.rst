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
