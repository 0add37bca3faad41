pea_array 20: boundary splits with extra chain buffers, and port registers held in the ECO stage
===============================================================================================

Run pea_array-19 (``ebb691b``, run 17's tree stage) misses boundary skew at
FF: the nine row 3 output FIFO registers of ``clknet_leaf_43_clk_core_regs``
stay 35.7 ps after tile r3_c3. ``74e7b28``'s split search met that limit but,
at ``c690dec``, left row 2's output FIFO port registers 50.97 ps late at SS
in sign-off. This run takes both changes described in ``doc/closure.rst``
(sections Boundary splits and Port registers after routing):

- ``0277819``: the boundary split tries up to three extra chain buffers on a
  feed that comes out early (``74e7b28``'s search), and the ECO stage's clock
  trim gains a fourth step that holds the port registers within 35 ps of the
  mean register arrival, with a guard on its third step;
- ``ae283ed``: that step's port registers are the 277 that sign-off's
  ``clocks`` check counts, scan chain heads and tails included.

The run
-------

Run 19's build was copied up to placement (``3_place.odb``, run 15's
placement) with its tile into a clean clone at ``0277819``, and ``make -j1
top-cts top-global-route`` and then ``make -j1 top-route top-fill top-final
top-gds`` ran there with the flow's 12 threads. ``ae283ed`` was committed in
that clone while the detailed route ran, so the ECO stage ran at
``ae283ed``; the stages before it have no input that ``ae283ed`` changed.

=================  ========  ===========  ======================  =====================
Stage              Time      Peak memory  sha1 of the database    Result
=================  ========  ===========  ======================  =====================
``4_1_cts``        51.2 min  2.0 GB       ``2a2f76f16f92``
``5_1_grt``        12.0 min  2.8 GB       ``0899e31f721e``        no overflow, setup +35.7, hold +5.0 ps
``5_2_route``      194.9 min 23.7 GB      ``0226d1b880b7``        0 violations, 424,949 um
``5_3_fillcell``   26.5 min  4.2 GB       ``31fbde78fb2d``        ECO stage
=================  ========  ===========  ======================  =====================

Detailed routing ran beside run 19's sign-off and own checks for its first
36 minutes and beside run 19's ``clocks`` check later.

Tree stage (``4_1_cts.log``, excerpt)::

    port leaves refed: 14, worst port register 26.2 ps from the mean at slow
    port leaves refed: 14, worst port register 23.9 ps from the mean at fast
      clknet_leaf_43_clk_core_regs: split fed from clkbuf_2_1_0_clk_core_regs (3 buffers) +25.8 ps
      clknet_leaf_43_clk_core_regs: split fed from clkbuf_1_0_1_clk_core_regs (3 buffers) -26.3 ps
      clknet_leaf_43_clk_core_regs: split fed from clkbuf_1_0_1_clk_core_regs (4 buffers) -10.2 ps
      clknet_leaf_43_clk_core_regs: split fed from clkbuf_1_0_1_clk_core_regs (5 buffers) +7.5 ps
    boundary leaf clknet_leaf_29_clk_core_regs (4 registers): +32.5 / +27.3 ps at SS / FF, split to boundary_split_0 fed from clkbuf_2_3_0_clk_core_regs with 3 buffers, now +1.8 / +5.1 ps
    boundary leaf clknet_leaf_43_clk_core_regs (9 registers): +26.9 / +27.8 ps at SS / FF, split to boundary_split_1 fed from clkbuf_1_0_1_clk_core_regs with 5 buffers, now +6.7 / +7.5 ps
    boundary leaf clknet_leaf_42_clk_core_regs (1 registers): +54.9 / +45.9 ps at SS / FF, split to boundary_split_2 fed from clkbuf_1_0_1_clk_core_regs with 5 buffers, now +4.3 / +6.2 ps
    boundary leaves after 3 splits: 2735 registers measured, worst 27.7 ps from its tiles at slow, 517 over 15 ps
    boundary leaves after 3 splits: 2735 registers measured, worst 25.2 ps from its tiles at fast, 556 over 15 ps
    [INFO RSZ-0032] Inserted 4307 hold buffers.

These are the figures that run pea_array-18 (the same tree stage, stopped
after global route) gave.

ECO stage (``5_2_eco.txt``, excerpt; the stage's own measure, both corners
loaded)::

    routed
      slow setup 32.9 ps, hold 11.2 ps (port budgets of the slow corner)
      fast setup 218.9 ps, hold -7.3 ps (port budgets of the fast corner)
      flat boundary skew (routed) at SS: worst 34.3 ps, 324 of 4248 pairs over 30 ps
      flat boundary skew (routed) at FF: worst 36.2 ps, 22 of 4248 pairs over 30 ps
      step 2: 46 clock gates and leaves outside the aim, 93 cells swapped
      step 3: 4 leaves outside the aim, 8 shared buffers swapped
      port registers from the mean register arrival (before step 4, 277 registers): SS +51.0 ps at g_row\[2\].u_out.row_out_data\[28\]$_DFFE_PP_, 54 over 35 ps; FF +38.5 ps at g_row\[2\].u_out.row_out_data\[28\]$_DFFE_PP_, 37 over 35 ps
      port leaf clknet_leaf_40_clk_core_regs (10 port registers): 16.0 ps outside the port aim; clkbuf_leaf_40_clk_core_regs BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, port_leaf_4_3 ..., port_leaf_4_2 ..., port_leaf_4_1 ...
      step 4: 9 port leaves outside the port aim of 35 ps, 30 cells swapped
      port registers from the mean register arrival (after step 4, 277 registers): SS +37.2 ps at g_row\[2\].u_out.row_out_data\[28\]$_DFFE_PP_, 17 over 35 ps; FF +34.5 ps at g_row\[2\].u_out.row_out_data\[28\]$_DFFE_PP_, 0 over 35 ps
      flat boundary skew (step2) at SS: worst 20.6 ps, 0 of 4248 pairs over 30 ps
      flat boundary skew (step2) at FF: worst 25.1 ps, 0 of 4248 pairs over 30 ps
    after the slew round
      slow setup 11.4 ps, hold 8.5 ps (port budgets of the slow corner)
      fast setup 214.3 ps, hold 1.1 ps (port budgets of the fast corner)

Step 4 swapped the buffers of seven port leaves to SLVT (row 2's output FIFO
leaves 40 and 42 among them)
and the leaf buffers of two column 3 SRAM capture leaves to RVT (later by
+7.6 and +7.1 ps at SS). Step 4's measure reads the late port registers later
than a one-corner session does (on run 19's database +42.6 against +33.2 ps
at SS for ``row_out_data[28]``), so the stage's +37.2 ps is not sign-off's
figure. Boundary skew after the stage is 20.6 ps at SS and 25.1 ps at FF on
the stage's flat check (run 19: 23.8 and 35.7 ps). Setup at SS fell from
+19.9 ps (run 19) to +11.4 ps.

Checks
------

``make views-top`` on this build wrote the top's views, committed with this
record. Own checks (``make top-own-checks``, ``OWN_LEVEL=pea_array``, beside
sign-off)::

    PASS scan shift: 19 chains, 43916 flops, each out after exactly its length
    PASS reset check: 18 control outputs at their reset values from the settle edge to the end of 7 resets of 10.0 ns, 3 outputs moved away by driven inputs before a reset
    FIGURE slvt_share_pct 2.29
    PASS cell mix
    FIGURE flat_setup_ns_func_SS 0.011382
    FIGURE flat_setup_ns_shift_SS 0.461412
    FIGURE flat_hold_ns_func_FF 0.001124
    FIGURE flat_hold_ns_shift_FF 0.001240
    PASS flat timing: reports in build/own_checks/pea_array/flat_timing
    FIGURE boundary_skew_ps_SS 20.6
    boundary top_to_tile: 1320 register pairs, 0 over 30 ps, worst skew -20.6 ps (517.8 to 538.4), u_flow.tile_stall$_SDFF_PN1_/CLK to u_tile_r1_c0/stall_q$_DFF_P_/CLK
    boundary tile_to_top: 2088 register pairs, 0 over 30 ps, worst skew 16.8 ps (511.8 to 495.0), g_column3.u_tile_r0_c3/res_out_valid$_SDFF_PP0_/CLK to g_row[0].u_out.write_pointer[3]$_SDFF_PN0_/CLK
    FIGURE boundary_skew_ps_FF 25.1
    boundary top_to_tile: 1320 register pairs, 0 over 30 ps, worst skew 25.1 ps (363.8 to 338.7), u_core_reset.rst_n$_DFF_P_/CLK to g_column3.u_tile_r3_c3/reset_q$_DFF_P_/CLK
    boundary tile_to_top: 2088 register pairs, 0 over 30 ps, worst skew -20.5 ps (323.6 to 344.1), g_column3.u_tile_r2_c3/res_out_data[23]$_SDFF_PP0_/CLK to g_row[2].u_out.g_entry[14].entry[23]$_DFF_P_/CLK
    PASS boundary skew: reports in build/own_checks/pea_array/boundary_skew

Every own check passes: boundary skew is 20.6 ps at SS and 25.1 ps at FF
(run 19: 23.8 and 35.7 ps), flat timing keeps setup +11.4 ps at SS and hold
+1.12 ps at FF.

Sign-off (``signoff run signoff/pea_array.toml -j 10 --record`` in the same
clone with this run's views committed) had passed 24 checks when the session
ended, ``frozen`` and ``antenna`` not applicable, ``clocks`` among them, so
every port register lies within 50 ps of the mean at every corner, together
with ``slack``, ``electrical``, ``constrained``, ``exceptions`` and ``sdc``
(``runs/pea_array-signoff-20-partial.txt``). ``routing``, ``ir``, ``drc``,
``lvs``, ``levels``, ``goals``, ``faults`` and ``record`` had not reported,
so this run has no sign-off verdict and ``runs/signoff.csv`` is not renewed;
the clocks check's per-corner port-skew figures were not printed (no ``-v``).

.. image:: pictures/pea_array-20-routed.png
   :width: 320

The routed top of this run (``flow/common/gds_picture.py`` as ``make
top-routed-picture`` runs it, M2 to M7).
