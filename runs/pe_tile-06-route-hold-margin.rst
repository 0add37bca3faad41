pe_tile 06: hold margin kept through detailed routing
====================================================

Run 05 signed off with +3.9 ps of hold at FF. The worst paths were scan hops, where a flop's
QN drives the next flop's SI directly and the two registers sit behind different clock gates::

    108.8  108.8   clock network delay (propagated)
     31.3  140.0 v g_lane[0].u_lane.u_regfile.s7_entry[0][8]$_SDFFCE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
    126.1  126.1   clock network delay (propagated)
            3.9   slack (MET)

Repair at global route had left every endpoint at +6.0 ps or more, and detailed routing took
about 2 ps from the shortest of them. Flat timing with the array reads hold inside a block 4 to
6 ps worse than the block alone, so the tile must keep about 6 ps at its own sign-off. Of the
endpoints, 12 were under 6 ps and 269 under 10 ps.

Global route now repairs hold to 9 ps (``TILE_ROUTE_HOLD_MARGIN``, set by the
``PRE_GLOBAL_ROUTE_TCL`` hook), while the tree stage keeps its 6 ps. The run restarted from run
05's tree database, since placement and the tree were unchanged::

    repair_timing -setup_margin 0 -hold_margin 9 -repair_tns 100 -verbose
    [INFO RSZ-0046] Found 189 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 189 hold buffers.

Global route again had no overflow, and detailed routing converged in 14 minutes (5122, 467,
312, 1, 1 and 0 violations). Sign-off was run again on every check that reads the layout or
the final netlist (``build/pe_tile_signoff_06``), and all 20 passed. The DRC deck covers 36 of
the 49 windows in a run, so a second draw (``--seed 2``) was run as well, with no marker
beyond the stock rules in either.

=============================  ===========  ============  =========
Figure                         Run 05       Run 06        Target
=============================  ===========  ============  =========
Hold buffers at global route   18           189
Worst hold slack at grt (FF)   +6.0 ps      +8.9 ps
Worst setup slack (SS)         +58.7 ps     +58.5 ps      >= 0
Worst hold slack (FF)          +3.9 ps      +6.8 ps       >= 0
Hold, SS and TT                +17.8, +9.0  +22.7, +12.1  >= 0
Router violations              0            0             0
DRC markers beyond stock       0            0             0
Cells placed (taps excluded)   17,228       17,399
Utilization                    61.8%        62.2%         62%
SLVT share                     0.5%         0.5%          <= 32%
Port registers from the mean   17.5 ps      17.3 ps       <= 30 ps
Clock pin slew (TT)            25.9 ps      26.0 ps       <= 60 ps
Static IR drop                 0.25%        0.25%         <= 0.5%
Power (workload, TT)           11.45 mW     11.49 mW
=============================  ===========  ============  =========

The worst slack of each stage at SS, from the flow's report on the routed tile:

=====  ==========  ======  =====================================================
Stage  Slack (ps)  Depth   Worst path
=====  ==========  ======  =====================================================
S0     +59.1       8       ``ctx_valid`` port to ``s0_ctx[24]``
S1     +365.5      8       ``s0_ctx[5]`` to ``g_lane[2].u_lane.s1_b[6]``
S2     +147.4      8       ``scan_in[0]`` port to a multiplier ``s2_sum`` SI
S3     +302.7      13      ``s2_carry[10]`` to ``s3_product[30]``
S4     +302.1      13      ``s3_product[1]`` to ``g_pair[1].u_pair.s4_acc_preset[13]``
S5     +308.1      13      ``s4_acc_addend[4]`` to ``g_pair[0].u_pair.s5_acc[35]``
S6     +260.2      12      ``s5_round_en`` to ``g_pair[0].u_pair.s6_result_high[3]``
S7     +382.0      6       ``reset_q`` to a register file entry
S8     +406.3      5       ``reset_q`` to ``op_out_data[29]``
Ports  +535.5      2       ``res_out_data[0]`` register to its port
=====  ==========  ======  =====================================================

The lock, function and project checks were not run again, since the RTL, the bench and the
synthesized netlist are unchanged. The ``record`` check still fails because
``runs/signoff.csv`` has no row for the tile. Flat timing with the array was not run, so the
6.8 ps is a margin against its expected 4 to 6 ps and not a measured figure.
