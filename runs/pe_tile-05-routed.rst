pe_tile 05: global route, detailed route, fill and GDS
=====================================================

Run 04's placement and tree (die 64.80 um) were taken through global route, detailed route,
fill, extraction and GDS with the new make targets ``tile-grt``, ``tile-route`` and
``tile-final``. Global route had no overflow, with M2 the busiest layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2               99952         44241           44.26%             0 /  0 /  0
    M3              143673         50784           35.35%             0 /  0 /  0
    Total           459659        110058           23.94%             0 /  0 /  0
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 18 hold buffers.

Setup read +49.5 ps at global route, so detailed routing was started. It converged in 21
minutes (5103, 431, 281, 5, 2, 2 and 0 violations over its iterations) to 63,505 um of wire
and 168,113 vias.

The first fill stopped on the RVT clock gates::

    [ERROR DPL-0050] No fillers found for RVTN.

The filler placer gives each gap the implant of its neighbours, so the fill list now holds
the RVT fillers too. The platform also appends its SLVT decaps to ``FILL_CELLS``, and 35 of
them were placed in the first retry. Decaps placed after detailed routing bring M1 shapes next
to routed pins, so the list now holds fillers alone and goes on make's command line, where the
platform cannot extend it. Every row is filled (54,232 fillers).

The views were written from the routed database and its SPEF, one corner a session, without
``set_driving_cell``, with the tree propagated and ``scan_en`` free so that they carry the
shift arcs. The earlier views came from the placed tile with an ideal clock, because the
script never set ``clock_tree_built``. The whole sign-off run passed every check but
``record``, which has no row for the tile in ``runs/signoff.csv`` yet.

=============================  ===========  ===========  ============  =========
Figure                         Run 04 tree  Run 05 grt   Run 05 final  Target
=============================  ===========  ===========  ============  =========
Worst setup slack (SS)         +63.8 ps     +49.5 ps     +58.7 ps      >= 0
Total negative slack           0            0            0             0
Worst hold slack (FF)          +3.6 ps      +6.0 ps      +3.9 ps       >= 0
Global route overflow                       0
Router violations                                        0             0
DRC markers beyond stock                                 0             0
Cells (taps excluded)          17,210       17,228       17,228
Cell area with taps            2425.4 um2   2426.8 um2   2426.8 um2
Utilization                    61.8%        61.8%        61.8%         62%
SLVT share                     0.5%         0.5%         0.5%          <= 32%
Port registers from the mean                             17.5 ps       <= 30 ps
Clock pin slew (TT)                                      25.9 ps       <= 60 ps
Static IR drop                                           0.25%         <= 0.5%
=============================  ===========  ===========  ============  =========

The routed figures are sign-off's, which agree with the flow's own report to 0.1 ps. Hold at FF
fell from +6.0 ps at global route to +3.9 ps after detailed routing, on scan hops (QN to SI)
between registers behind different clock gates. That leaves less than the 4 to 6 ps by which
flat timing reads hold inside a block worse than the block alone, which run 06 addresses.
Flat timing with the array was not run.
