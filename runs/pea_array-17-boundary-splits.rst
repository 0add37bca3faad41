pea_array 17: release 1.0 with boundary splits and slew repair after the tree
==============================================================================

Run pea_array-16 missed boundary skew at FF (38.5 ps, row 3's ``near_full``
against the tile that feeds it) and the kit's 320 ps transition at SS on one
context net (``wire4953/A``, 334.8 ps). Read on run 16's database, the first
came from a leaf shared with three port registers of row 2's output FIFO,
whose held port-leaf chain left ``near_full`` +49.7 ps (SS) and +41.8 ps (FF)
late on the placement estimate, where the boundary-leaf step could not reach
it. The second came from 18 buffer-driven nets of 130 um or more at 250 ps or
more that the repair at global routing did not see. Commit ``a5ace56``
changes the tree stage only:

- ``flow/pea_array/boundary_leaves.tcl`` ends with a split: the boundary
  registers of an ungated leaf still more than 20 ps from their tiles, that
  also clocks other sinks, move to a BUFx16f of their own, fed from the leaf's
  input or a buffer further up (held ones included), if that gains 5 ps.
- ``flow/pea_array/post_cts.tcl`` repairs long wires over 110 um and slew with
  40% in hand once the tree is written.

Placement is unchanged, so the run starts from run 15's placed database.

The run
-------

Run 16's build (itself run 15's up to placement) was copied without its tree,
routing and sign-off results into a clean clone at ``a5ace56``, and ``make
top-cts top-global-route``, ``make top-route top-fill top-final top-gds`` and
``make views-top`` ran there with the flow's 12 threads. The views were then
committed in that clone for sign-off, and are the ones committed with this
record.

=================  ========  ===========  ======================  =====================
Stage              Time      Peak memory  sha1 of the database    Result
=================  ========  ===========  ======================  =====================
``4_1_cts``        27.8 min  2.0 GB       ``676eedf5662f``
``5_1_grt``        7.3 min   2.8 GB       ``40d8fe1724ac``        no overflow, setup +5.0 ps
``5_2_route``      74.7 min  23.8 GB      ``7722eb25ce9b``        complete, 424,580 um
``5_3_fillcell``   11.3 min  4.2 GB       ``917b5f33a4f6``        ECO stage
=================  ========  ===========  ======================  =====================

Tree stage (``4_1_cts.log``, excerpt)::

    boundary leaf clknet_leaf_29_clk_core_regs (4 registers): +32.5 / +27.3 ps at SS / FF, split to boundary_split_0 fed from clkbuf_2_3_0_clk_core_regs with 2 buffers, now -14.5 / -4.0 ps
      clknet_leaf_43_clk_core_regs: split fed from clkbuf_2_1_0_clk_core_regs (3 buffers) +25.8 ps
      clknet_leaf_43_clk_core_regs: split fed from clkbuf_1_0_1_clk_core_regs (3 buffers) -26.3 ps
    boundary leaf clknet_leaf_43_clk_core_regs (9 registers): +26.9 / +27.8 ps at SS / FF, no split gains 5 ps (best +25.8 ps)
    boundary leaf clknet_leaf_42_clk_core_regs (1 registers): +57.3 / +47.4 ps at SS / FF, split to boundary_split_1 fed from clkbuf_2_1_0_clk_core_regs with 3 buffers, now +18.5 / +22.3 ps
    boundary leaves after 2 splits: 2735 registers measured, worst 28.9 ps from its tiles at slow, 527 over 15 ps
    boundary leaves after 2 splits: 2735 registers measured, worst 29.7 ps from its tiles at fast, 565 over 15 ps
    [INFO RSZ-0034] Found 242 slew violations.
    [INFO RSZ-0037] Found 303 long wires.
    [INFO RSZ-0038] Inserted 782 buffers in 537 nets.
    [INFO RSZ-0032] Inserted 4283 hold buffers.

Global route had no overflow; its repair brought setup from -13.5 ps (six row
input FIFO endpoints) to +29.3 ps, and 601 hold buffers left it at +5.0 ps.

ECO stage (``5_2_eco.txt``, excerpt)::

    routed
      slow setup 38.0 ps, hold 11.6 ps (port budgets of the slow corner)
      fast setup 225.2 ps, hold -10.0 ps (port budgets of the fast corner)
      flat boundary skew (routed) at SS: worst 49.5 ps, 337 of 4248 pairs over 30 ps
      flat boundary skew (routed) at FF: worst 47.3 ps, 35 of 4248 pairs over 30 ps
      leaf clknet_leaf_43_clk_core_regs: clkbuf_leaf_43_clk_core_regs BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, port_leaf_10_3 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, port_leaf_10_2 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, port_leaf_10_1 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL; shift -18.8 / -6.7 ps, 20.6 ps outside the aim
      flat boundary skew (step2) at SS: worst 23.8 ps, 0 of 4248 pairs over 30 ps
      flat boundary skew (step2) at FF: worst 35.7 ps, 9 of 4248 pairs over 30 ps
    hold round 1 (swaps): 39 endpoints within 1 ps of hold at FF, 225 buffers to RVT, worst now 0.6 ps
    hold round 2 (swaps): 1 endpoints within 1 ps of hold at FF, 1 buffers to RVT, worst now 1.2 ps
    slew at SS: 0 of 56705 input pins over 304 ps
    after the slew round
      slow setup 19.9 ps, hold 8.5 ps (port budgets of the slow corner)
      fast setup 220.6 ps, hold 1.2 ps (port budgets of the fast corner)

Checks
------

The own checks (``make -k boundary-skew flat-timing`` and ``make -k scan-sim
reset-check cell-mix``, ``OWN_LEVEL=pea_array``, at ``a5ace56``)::

    PASS scan shift: 19 chains, 43916 flops, each out after exactly its length
    PASS reset check: 18 control outputs at their reset values from the settle edge to the end of 7 resets of 10.0 ns, 3 outputs moved away by driven inputs before a reset
    FIGURE slvt_share_pct 2.15
    PASS cell mix
    FIGURE flat_setup_ns_func_SS 0.019921
    FIGURE flat_setup_ns_shift_SS 0.459900
    FIGURE flat_hold_ns_func_FF 0.001230
    FIGURE flat_hold_ns_shift_FF 0.001230
    PASS flat timing: reports in build/own_checks/pea_array/flat_timing
    FIGURE boundary_skew_ps_SS 23.8
    FIGURE boundary_skew_ps_FF 35.7
    boundary tile_to_top: 2088 register pairs, 9 over 30 ps, worst skew -35.7 ps (323.8 to 359.5), g_column3.u_tile_r3_c3/res_out_valid$_SDFF_PP0_/CLK to g_row[3].u_out.count[1]$_SDFF_PN0_/CLK
    FAIL 9 register pairs across a tile boundary are skewed by more than 30 ps at FF, worst 35.7 ps
    FAIL boundary skew: 1 problem, reports in build/own_checks/pea_array/boundary_skew

Sign-off (``signoff run signoff/pea_array.toml -j 10 --record`` in the same
clone with this run's views committed; ``runs/pea_array-signoff-17.txt``,
73 minutes) gives SIGNOFF PASS with 30 checks passing (frozen, antenna,
faults and record not applicable; faults are planted only at a release, and
record was written, not compared). Slack: setup +19.9 ps at SS
(``row_out_ready[0]`` into ``g_row[0].u_out.row_out_data[26]``), hold
+1.23 ps at FF. Electrical: worst transition 243.7 ps at SS (run 16:
334.8 ps). Clocks: clock-pin slew 44.1 ps at TT, port registers within
43.6 ps at SS. IR drop 1.09% (VSS), 0.98% (VDD); power 217.2 mW.

What it gained and what it did not
----------------------------------

The transition miss is gone: no pin is over 304 ps after the ECO stage and
sign-off's worst is 243.7 ps. Hold at FF is met (+1.23 ps flat and in
sign-off), and setup at SS keeps +19.9 ps.

Boundary skew at FF still fails, now on the nine row 3 output FIFO
registers of ``clknet_leaf_43_clk_core_regs`` (``count``,
``write_pointer``, ``near_full`` and others), 35.7 ps after
``g_column3.u_tile_r3_c3/res_out_valid``. The split could not help them: fed
from ``clkbuf_2_1_0_clk_core_regs`` they came out +25.8 ps late, fed from
``clkbuf_1_0_1_clk_core_regs`` one level up -26.3 ps early, and neither gains
5 ps. Row 3's ``near_full``, split to a buffer of its own, came to 27.6 ps
at FF (run 16: 38.5 ps).

.. image:: pictures/pea_array-17-routed.png
   :width: 320

The routed top of this run (``make top-routed-picture``, M2 to M7).
