pea_array 10: one make signoff from an empty build, then the routed ECO again
=============================================================================

Run 10 is one ``make signoff JOBS=10 SIGNOFF_FLAGS=--record`` at commit
``e5bc092``, in a clone beside the project's checkout with an empty build
folder, so that the lock check ran. It built the tile from its sources to GDS,
signed it off with its own checks, then built the top from synthesis to GDS
and ran the top's sign-off and own checks side by side. The top's flow ran at
12 threads (detailed route 60.5 minutes, against 83 at 8 threads in run 09).

Run 10b takes run 10's routed top (``5_2_route.odb``) through the ECO stage of
commit ``1883a4e`` and on to GDS, in a second clone whose build holds a copy of
run 10's top results and run 10's tile. Only the ECO stage changed.

Changes since run 09
--------------------

- The tile's port budgets add up to the period less the uncertainty (400 ps in
  on the streams, 650 ps out, -30 ps minimum), derived in ``doc/interface.rst``.
  The tile's views are written with the clock edge the trunk delivers.
- The trunk, its root and its balance stages are SLVT, so that both sides of the
  tile boundary slow down alike from FF to SS.
- Port leaves are judged at SS and FF, and emptied buffers are removed.
- Registers fed from tile outputs get 10 ps more hold uncertainty in the flow,
  the difference that flat timing measured against the tile's views. Global
  route repairs hold with 5 ps in hand.
- ``repair_design -max_wire_length 150`` after placement.
- Flat timing takes its port budgets from the top's own registers, as sign-off
  does.

Tile
----

The tile's netlist is the one that a separate validation of the new budgets
produced at the same thread count (identical ``6_final.v``). Its sign-off run
gives SIGNOFF PASS with 27 checks passing, and writes the tile's row in
``runs/signoff.csv`` (``pe_tile-signoff-10.txt``).

==============================  =============  =============
Figure                          Run 09         Run 10
==============================  =============  =============
Setup at SS                     +58.5 ps       +90.0 ps
Hold at FF                      +6.8 ps        +6.5 ps
Cells (final netlist)           17,399         17,233
Hold buffers                    1,260          1,095
Cell area                       2,418.9 um2    2,408.6 um2
Stage S0 (worst stage)          +58.5 ps       +90.0 ps
Utilization, SLVT share         62.2%, 0.49%   61.9%, 0.53%
==============================  =============  =============

Scan shift (4 chains, 2,404 flops), the reset check, the stage table and the
cell mix pass.

Top, through routing
--------------------

==========================================  =================  =================
Figure                                      Run 09             Run 10
==========================================  =================  =================
Long-wire repair after placement            none               321 buffers in
                                                               162 nets
Port leaves refed, worst port register      16, 27.7 ps SS     26, 32.6 ps SS,
(tree stage, estimate)                                         30.0 ps FF
Trunk delay stages                          7 LVT              10 SLVT
Boundary offset, tree stage (SS / FF)       +18.2 / -18.2 ps   +1.8 / -9.6 ps
Hold buffers after the tree                 2,629              4,416
Hold buffers at global route                227                253
Detailed route                              83 min, 0 markers  60.5 min,
                                                               0 markers
Signal wire, routed                         416,018 um         420,621 um
Boundary offset, routed (SS / FF)           +10.7 / -23.2 ps   +15.5 / -1.6 ps
==========================================  =================  =================

The routed offset of each tile pin plus the tile's insertion against the
register mean, from ``make top-tile-offsets`` on run 10b (the trunk is the
same in both), in ps:

==========  =====  =====  =====  ==========  =====  =====  =====
Tile        SS     TT     FF     Tile        SS     TT     FF
==========  =====  =====  =====  ==========  =====  =====  =====
r0_c0       +13.3  +0.8   -4.8   r2_c0       +30.0  +17.2  +11.3
r0_c1       +13.9  +1.4   -4.3   r2_c1       +30.5  +17.7  +11.8
r0_c2       +12.1  -0.2   -5.7   r2_c2       +25.5  +13.3  +7.6
r0_c3       +11.0  -1.4   -6.9   r2_c3       +24.9  +12.6  +6.9
r1_c0       +15.4  +4.1   -1.2   r3_c0       +6.4   -4.4   -9.2
r1_c1       +15.3  +3.9   -1.3   r3_c1       +6.9   -4.0   -8.8
r1_c2       +15.5  +4.1   -1.1   r3_c2       +6.3   -4.6   -9.4
r1_c3       +15.0  +3.7   -1.6   r3_c3       +6.3   -4.6   -9.4
==========  =====  =====  =====  ==========  =====  =====  =====

The two corners now move together (SS minus FF is 17 to 19 ps on every tile,
against 34 ps in run 09), but the routed trunk spreads its rows by 24 ps at SS
where the placement estimate gave 0.5 ps: row 2 is latest and row 3 earliest.
The same report gives the worst edge at a tile input as 267.7 ps at SS
(``u_tile_r3_c3/ctx_data[31]``, 5 pins over the tile's 250 ps), against
1041.7 ps and 81 pins in run 09.

The ECO stage of run 10 ended at -1.7 ps::

    routed
      slow setup 43.3 ps, hold 4.3 ps
      fast setup 241.3 ps, hold -12.1 ps
    boundary offset +15.5 ps slow, -1.6 ps fast, mean +6.9 ps
    hold round 1: 25 endpoints below zero at FF, 68 buffers to RVT, worst now -8.3 ps
    ...
    hold round 7: 3 endpoints below zero at FF, 0 buffers to RVT, worst now -1.7 ps
      left: g_row[0].u_out.row_out_data[23]$_DFFE_PP_/D to clk_core

Those three row 0 output registers capture from FIFO entries that the swaps had
already made RVT, through two RVT hold buffers, and their port-leaf clock
arrives 44 ps after the register mean at FF (394.9 ps against 350.5 ps). Run
10b's ECO stage makes such a capture register's leaf buffer and port-leaf chain
SLVT when nothing is left to slow on the data side::

    hold round 4: 7 endpoints below zero at FF, 7 buffers to RVT, worst now -1.7 ps
      3 capture clock buffers to SLVT
    hold round 5: 5 endpoints below zero at FF, 6 buffers to RVT, worst now -0.1 ps
    hold round 6: 1 endpoints below zero at FF, 4 buffers to RVT, worst now 0.1 ps
    after the swaps
      slow setup 23.3 ps, hold 14.6 ps
      fast setup 230.4 ps, hold 0.1 ps

It stopped at +0.1 ps, because its rounds counted only paths below zero. The
rounds now keep 1 ps in hand.

Sign-off and own checks
-----------------------

Run 10's top sign-off run (``pea_array-signoff-10.txt``) reported 27 checks and
then was ended by the kernel's out-of-memory killer after 4,070 s, before the
IR and routing checks reported. A second top sign-off run (run 10b's, below)
had been started beside it, and the two together needed more than the
machine's 48 GB (each holds about 15 GB). Run 10 therefore has no verdict line
and wrote no record row for the top. Of its reported checks, all pass except
``slack``, whose hold at FF misses by 1.7 ps in both modes on the three row 0
output registers, the same figure as the flow's ECO stage::

    FAIL  slack        34 of 36 items passed, 3617 s
            fail hold/func/FF: -0.001694 ns (at least 0), g_row[0].u_out.g_entry[6].entry[23]$_DFF_P_/QN
            to g_row[0].u_out.row_out_data[23]$_DFFE_PP_/D; 3 of 12666 endpoints miss

Setup in both modes, signal slew (``electrical``: the 322.9 ps pin of run 09
is gone), the clock checks with the port-register skew, DRC, LVS, the grid,
power, crossings and the rest pass.

==============================  ====================  ====================
Own check of the top            Run 09                Run 10
==============================  ====================  ====================
Scan shift                      19 chains, pass       19 chains, 43,916
                                                      flops, pass
Reset check, cell mix           pass, SLVT 0.43%      pass, SLVT 0.48%
Flat setup at SS (func)         +12.8 ps              +37.3 ps
Flat hold at FF (func, shift)   -16.1 ps, 596 ends    -1.7 ps, 3 ends
Tile-boundary hold at FF        -8.9 ps, 462 of       none failing
                                3,832 failing
Driver without parasitics       ``wire4828``          none
Boundary skew SS / FF           48.7 / 62.2 ps        69.6 / 46.3 ps
Pairs over 30 ps SS / FF        769 / 997             790 / 32
==============================  ====================  ====================

Flat timing now misses only the three top-only paths that sign-off misses, and
no path across a tile boundary. Boundary skew improved at FF and got worse at
SS, where the routed trunk's rows stand 24 ps apart and the latest port-register
leaves run late.

Run 10b, timed on its own sign-off run's ``--only slack,electrical,clocks``
(``--out`` of its own), passes all three: setup +23.1 ps at SS, hold +0.076 ps
at FF, signal slew and every clock check. ``make flat-timing`` on run 10b
passes in both modes (setup +23.1 ps at SS, hold +0.1 ps at FF, no failing
endpoint). ``make boundary-skew`` gives the same figures as run 10.

Run 10b's whole sign-off run (``signoff run signoff/pea_array.toml -j 10
--record`` in its clone, ``pea_array-signoff-10b.txt``) gives SIGNOFF PASS with
29 checks passing, and wrote the top's rows in ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 3878 s
    PASS  ir           2 of 2 items passed, 4999 s
    PASS  clocks       16 of 16 items passed, 5261 s
    PASS  routing      6 of 6 items passed, 6156 s
    figures: ... power_mw=216.91 period_ns=1 setup_slack_ns=0.023055 hold_slack_ns=7.6e-05 ...
    SIGNOFF PASS pea_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Static IR drop is 1.43% (10.0 mV), clock-pin slew at TT 54.6 ps, and the port
registers stand at most 47.9 ps from the mean at SS against 50. The mutant
draw caught all control mutants but one (95%), as in run 09.

Not run or not judged
---------------------

- The delay-cell round of the ECO stage stays off (``ECO_DELAY_CELLS``): its
  detailed route covers the die, and on run 09's database it stopped with
  DRT-1231.
- The ``[[fault]]`` entries were committed after ``e5bc092``, so neither run
  ran them.
