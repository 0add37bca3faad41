pea_array 16: release 1.0 with its SRAM clock pins on buffers of their own
=========================================================================

Run pea_array-15 built release 1.0 with the row input ready mend and missed
hold at FF by 15.8 ps at column 0's SRAM address and boundary skew at FF by
5.0 ps (35.0 ps at row 3's ``near_full``), both from the clock tree (design
review row P9). Commit ``57f4bbb`` changes the tree stage only: each SRAM clock
pin gets a buffer of its own fed from where the pin lands nearest the register
mean (``flow/pea_array/sram_leaves.tcl``), and a port leaf whose refeed comes
out early may take one or two more buffers in its chain
(``flow/pea_array/port_leaves.tcl``). Placement is unchanged, so the run starts
from run 15's placed database.

The run
-------

Run 15's build (``/var/cache`` copy of the clean clone's build at ``5ec0cc9``,
ECO stage at ``0cf17b8``) was copied without its sign-off folders into a new
clean clone at ``57f4bbb``, and ``make top-cts top-global-route``, ``make
top-route top-fill top-final top-gds`` and ``make views-top`` ran there with
the flow's 12 threads. The earlier stages' databases are run 15's, whose
inputs this commit does not change.

=================  ========  ===========  ======================  =====================
Stage              Time      Peak memory  sha1 of the database    Result
=================  ========  ===========  ======================  =====================
``4_1_cts``        23.6 min  2.0 GB       ``6f21de75ed81``
``5_1_grt``        7.8 min   2.8 GB       ``97d890fe5760``        no overflow, setup +1.05 ps
``5_2_route``      73.0 min  24.0 GB      ``185dd8ca8530``        complete, 419,392 um
``5_3_fillcell``   14.1 min  4.2 GB       ``102a73bf3107``        ECO stage
=================  ========  ===========  ======================  =====================

The tree stage took 10 minutes less than run 15's although the SRAM feeds
tried 11 to 24 feeds each.

Tree stage (``4_1_cts.log``, excerpt)::

    port leaf clknet_leaf_42_clk_core_regs: +43.7 ps late, +8.7 ps after
    port leaves refed: 14, worst port register 26.2 ps from the mean at slow
    port leaves refed: 14, worst port register 23.9 ps from the mean at fast
    sram clock u_store.g_column\[0\].u_sram.u_ram: +42.9 ps SS, +48.0 ps FF on clknet_leaf_17_clk_core_regs, -0.5 ps SS, -8.6 ps FF on its own buffer fed from clkbuf_2_2_0_clk_core_regs with 1 more buffers
    sram clock u_store.g_column\[1\].u_sram.u_ram: +37.8 ps SS, +35.2 ps FF on clknet_leaf_18_clk_core_regs, +13.3 ps SS, -6.0 ps FF on its own buffer fed from clkbuf_2_3_1_clk_core_regs with 1 more buffers
    sram clock u_store.g_column\[2\].u_sram.u_ram: +48.6 ps SS, +44.2 ps FF on clknet_leaf_27_clk_core_regs, +6.2 ps SS, -5.0 ps FF on its own buffer fed from wire5097 with 0 more buffers
    sram clock u_store.g_column\[3\].u_sram.u_ram: -99.6 ps SS, -17.0 ps FF on clknet_leaf_10_clk_core, +5.2 ps SS, -6.7 ps FF on its own buffer fed from clkbuf_2_3_1_clk_core_regs with 0 more buffers
    boundary offset after 9 delay buffers -4.8 ps
    [INFO RSZ-0032] Inserted 4212 hold buffers.

Run 15's tree stage had refed the same leaf ``clknet_leaf_42_clk_core_regs``
to +26.2 ps and inserted 4,335 hold buffers. Global route had no overflow,
setup +1.05 ps at SS (run 15: +7.05 ps) and 564 hold buffers (run 15: 416),
with 465,760 um of global wire (run 15: 465,851 um).

ECO stage (``5_2_eco.txt``, excerpt)::

    routed
      slow setup 25.1 ps, hold 11.0 ps (port budgets of the slow corner)
      fast setup 209.6 ps, hold -8.5 ps (port budgets of the fast corner)
      flat boundary skew (routed) at SS: worst 62.7 ps, 442 of 4248 pairs over 30 ps
      flat boundary skew (routed) at FF: worst 50.5 ps, 29 of 4248 pairs over 30 ps
      leaf clknet_leaf_42_clk_core_regs: clkbuf_leaf_42_clk_core_regs BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL, port_leaf_5_3 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, port_leaf_5_2 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, port_leaf_5_1 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL; shift -14.6 / -4.6 ps, 28.1 ps outside the aim
      flat boundary skew (step2) at SS: worst 22.3 ps, 0 of 4248 pairs over 30 ps
      flat boundary skew (step2) at FF: worst 38.5 ps, 1 of 4248 pairs over 30 ps
    hold round 1 (swaps): 38 endpoints within 1 ps of hold at FF, 224 buffers to RVT, worst now 1.1 ps
    slew at SS: 1 of 55833 input pins over 304 ps
      wire4953/A 341.0 ps: wire4954 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL, 334.8 ps; setup 363.3 ps at SS, hold 275.0 ps at FF on its paths
    after the slew round
      slow setup 12.3 ps, hold 10.8 ps (port budgets of the slow corner)
      fast setup 206.5 ps, hold 1.1 ps (port budgets of the fast corner)

What the SRAM feeds gained
--------------------------

The hold miss at the SRAM address is gone. Routed and extracted, the worst
hold at FF was -8.5 ps before any swap (run 15: -30.6 ps), and one round of
swaps brought it to +1.1 ps (run 15 ended at -15.8 ps after five).
``make flat-timing`` on this build passes in both modes: hold +1.09 ps (func)
and +1.58 ps (shift) at FF on 88,759 endpoints, setup +12.3 ps (func) and
+449.5 ps (shift) at SS. The worst hold paths are now row input ports into
their input registers (``row_in_data[126]`` to ``g_row[3].u_in.in_data_q[30]``,
+1.1 ps), no longer SRAM pins.

Setup at SS fell from +29.1 ps (run 15) to +12.3 ps.

What it did not
---------------

Two targets are still missed:

- Boundary skew at FF: 38.5 ps (limit 30) between
  ``g_column3.u_tile_r3_c3/res_out_valid`` (323.3 ps) and row 3's
  ``near_full`` (361.8 ps), the pair that run 15 missed at 35.0 ps. At SS the
  same pair is the worst, at 22.3 ps. The tree stage refed
  ``clknet_leaf_42_clk_core_regs`` through three BUFx16f, one more than the
  distance asks, to +8.7 ps on the placement estimate (run 15: two, +26.2 ps),
  but routed and extracted the leaf came out later still: after SLVT swaps of
  the chain and of four shared buffers above it, it stays 28.1 ps outside the
  trim's 20 ps aim (run 15: 20.3 ps). ``count[1]`` of the same FIFO arrives at
  352.3 ps (29.0 ps from the tile). The placement estimate (clock wires at
  M5) misses this chain's routed delay by about 30 ps; no other pair is over
  30 ps after the trim.
- Transition at SS on ``wire4953/A``: 341.0 ps, 334.8 ps once its driver
  ``wire4954`` (BUFx6f) went SLVT, over the kit's 320 ps. The net
  ``net4953`` runs 156 um (Manhattan, pin to pin) from ``wire4954`` at
  (125.2, 312.8) in column 0's strip to ``wire4953`` at (93.3, 188.3), on
  ``context_data[110]`` to ``u_tile_r3_c0/ctx_data[14]``. The flow's
  ``repair_design -max_wire_length 150`` names the buffers it adds on long
  wires ``wire*``, so the net grew past that length after its repair; the
  step that moved its ends has not been read. Run 15's worst was 306.5 ps on another such net, and
  run 14's 315.6 ps. Sign-off's ``electrical`` check judges this pin.

A routed repair (``ECO_REROUTE``)
---------------------------------

Commit ``e0d4e6d`` adds an optional last step to the ECO stage: a buffer that
still drives a pin over the slew aim becomes a BUFx12f, and a top register
whose flat boundary pairs stay over 30 ps moves to the ungated leaf within
80 um whose registers arrive where its pairs come nearest the aim; the nets
on the touched pins are routed again incrementally. It ran on a copy of this
build (``make top-fill ECO_REROUTE=1`` at ``e0d4e6d``, run pea_array-16e).
Legalising the touched cells moved them at most 4.3 um, but the detailed
router then worked over the whole die again (21.7 to 23.5 GB): 1,757
violations after its first pass and 1,743 after the first optimization pass,
about 20 minutes each, as in run pea_array-12u. It was stopped in the second
pass, 45 minutes in, as not converging, and its report was lost with it. The
step stays off (``ECO_REROUTE = 0``).

Checks
------

``make views-top`` wrote the Liberty views and abstract of this build; they
are not committed, since the layout is not signed off, and the views under
``views/pea_array`` stay release 1.0's. The own checks on this build
(``make top-own-checks`` at ``57f4bbb``)::

    PASS scan shift: 19 chains, 43916 flops, each out after exactly its length
    PASS reset check: 18 control outputs at their reset values from the settle edge to the end of 7 resets of 10.0 ns, 3 outputs moved away by driven inputs before a reset
    standard cells 24650 (taps and fill left out): LVT 24022, SLVT 241, RVT 387; 20 macros
    FIGURE slvt_share_pct 0.98
    PASS cell mix
    FIGURE flat_setup_ns_func_SS 0.012278
    FIGURE flat_setup_ns_shift_SS 0.449525
    FIGURE flat_hold_ns_func_FF 0.001089
    FIGURE flat_hold_ns_shift_FF 0.001578
    PASS flat timing: reports in build/own_checks/pea_array/flat_timing
    FIGURE boundary_skew_ps_SS 22.3
    FIGURE boundary_skew_ps_FF 38.5
    FAIL 1 register pairs across a tile boundary are skewed by more than 30 ps at FF, worst 38.5 ps
    FAIL boundary skew: 1 problem, reports in build/own_checks/pea_array/boundary_skew

Sign-off (``signoff run signoff/pea_array.toml -j 10``, without ``--record``,
on this build at ``57f4bbb`` with release 1.0's committed views;
``runs/pea_array-signoff-16.txt``, 91 minutes) gives SIGNOFF FAIL with 28
checks passing. Slack passes: hold +1.09 ps at FF (``row_in_data[126]`` into
``g_row[3].u_in.in_data_q[30]``) and setup +12.3 ps at SS (``row_out_ready[0]``
into ``g_row[0].u_out.row_out_data[24]``), in func and shift. Clocks (clock-pin
slew 49.3 ps at TT, port registers within 41.4 ps at SS), DRC, LVS, routing,
IR drop (1.32% VSS, 0.98% VDD) and power (217.1 mW) pass. Three checks fail:

- ``electrical``: ``wire4953/A`` at 334.8 ps at SS, 325.1 ps at TT and
  320.6 ps at FF (at most 320 ps), in func and shift.
- ``rebuilt``: the committed views are release 1.0's, kept on purpose.
- ``record``: the three figures that the acknowledge bound moves (17
  exceptions against 16, 2,705 excepted endpoints against 2,704, a 1.5 ns
  largest bound against 1.0), and setup slack +12.3 ps against run 14's
  +36.9 ps, more than 2% of the period apart.

.. image:: pictures/pea_array-16-routed.png
   :width: 320

The routed top of this run (``make top-routed-picture``, M2 to M7).

