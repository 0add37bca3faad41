pea_array 15: release 1.0 rebuilt with the row input ready mend
===============================================================

Release 1.0 (``8076c05``, run 14) drops ``row_in_ready`` on every other edge
while a row's input FIFO holds seven words and none is offered, and its
``func`` SDC bounds the command acknowledge only by the general 1000 ps
crossing bound. Commit ``369c693`` counts only the word that transfers in the
ready register and bounds the acknowledge to 500 ps into ``clk_fabric``. The
RTL change moves the top's synthesis, so release 1.0 is built again from an
empty build. The new exception (17 against 16) and the bound's 0.5 ns move
sign-off's recorded figures by more than 2%, so the run is made with
``--record``; ``--release`` follows once it passes.

The run
-------

``make signoff JOBS=14 SIGNOFF_FLAGS=--record`` started at ``5ec0cc9`` in a
clean clone with an empty build at 16:52. The tile gave SIGNOFF PASS with 29
checks and every figure equal to run 14's (setup +90.0 ps, hold +6.5 ps,
2,408.6 um2, 63,273 um of wire); its own checks pass. The top's stages:

=================  ========  ===========  ======================  =====================
Stage              Time      Peak memory  sha1 of the database    Result
=================  ========  ===========  ======================  =====================
``3_5_place_dp``   1.8 min   1.1 GB       ``7cd296cae9cd``
``4_1_cts``        34.4 min  1.7 GB       ``d8f0130e3df4``
``5_1_grt``        6.7 min   2.9 GB       ``c0fa5f8b2bbc``        no overflow, setup +7.05 ps
``5_2_route``      84.6 min  24.2 GB      ``fa756199447f``        0 violations, 418,995 um
``5_3_fillcell``   14.7 min  4.3 GB       ``541b0d35855e``        ECO stage (second try)
=================  ========  ===========  ======================  =====================

The first ECO stage stopped with signal 11 in ``sta::Path::vertex``. A hold
round whose swaps were all put back printed the ends it left from path ends
that the setup check's SDC reads had freed. Commit ``0cf17b8`` names the ends
when they are found; the stage then ran again on the same routed database
(``make top-fill top-final top-gds`` and ``make views-top`` at ``0cf17b8``),
so this build is not one run from empty.

ECO stage (``5_2_eco.txt``, excerpt)::

    routed
      slow setup 41.5 ps, hold 10.8 ps (port budgets of the slow corner)
      fast setup 221.5 ps, hold -30.6 ps (port budgets of the fast corner)
      flat boundary skew (routed) at FF: worst 43.5 ps, 1 of 4248 pairs over 30 ps
      flat boundary skew (step2) at SS: worst 21.1 ps, 0 of 4248 pairs over 30 ps
      flat boundary skew (step2) at FF: worst 35.0 ps, 1 of 4248 pairs over 30 ps
    hold round 5 (swaps): 1 endpoints within 1 ps of hold at FF, 0 buffers to RVT, worst now -15.8 ps
      left: u_store.g_column[0].u_sram.u_ram/addr_in[1] to clk_core
    after the slew round
      slow setup 29.1 ps, hold 11.7 ps (port budgets of the slow corner)
      fast setup 221.6 ps, hold -15.8 ps (port budgets of the fast corner)

Misses and their cause
----------------------

Two of the top's targets are missed, both from the clock tree:

- Hold at FF, -15.8 ps, from ``u_sequencer.address_q[1]`` into column 0's
  SRAM address. The SRAM clock pin arrives at 449.6 ps at FF against the
  launching register's 332.0 ps. ``clock_trunk.tcl`` hangs each SRAM clock pin
  on the ungated leaf whose buffer is nearest, and in this placement that
  buffer (``clkbuf_leaf_17_clk_core_regs``, 19 other pins) is 92.9 um from
  column 0's clock pin; the wire alone takes 91.5 ps and the pin sees a 207 ps
  edge at FF. Column 3's SRAM hangs 86.6 um from its leaf, columns 1 and 2 44.0
  and 55.0 um. In the derivative's run pea_array_compact-04 every SRAM half is
  within 44.7 um of its leaf. The ECO stage's swaps cannot recover it, and its
  delay-cell round is off.
- Boundary skew at FF, 35.0 ps on one pair after the trim, from row 3 column 3's
  ``res_out_valid`` into ``g_row[3].u_out.near_full`` (routed: 43.5 ps), whose
  leaf arrives late.

The tree stage needs a fix before release 1.0 can be built again: SRAM clock
pins fed by their own buffer from a branch that arrives with the register
mean, in the manner of the port leaves, and a look at the leaf of
``near_full``. Design review row P8 holds it.

Own checks and sign-off
-----------------------

At ``0cf17b8`` the top's own checks and a sign-off run without ``--record``
ran on the resumed build (the committed views of release 1.0 were kept, so
``rebuilt`` fails by design of this run)::

    PASS scan shift: 19 chains, 43916 flops, each out after exactly its length
    PASS reset check: 18 control outputs at their reset values from the settle edge to the end of 7 resets of 10.0 ns
    FIGURE slvt_share_pct 0.67
    FIGURE flat_setup_ns_func_SS 0.029130
    FIGURE flat_setup_ns_shift_SS 0.460255
    FIGURE flat_hold_ns_func_FF -0.015846
    FIGURE flat_hold_ns_shift_FF -0.015846
    worst hold -15.8 ps: u_sequencer.address_q[1]$_DFF_P_/QN to u_store.g_column[0].u_sram.u_ram/addr_in[1]
    FAIL flat timing: 2 problems, reports in build/own_checks/pea_array/flat_timing
    FIGURE boundary_skew_ps_SS 21.1
    FIGURE boundary_skew_ps_FF 35.0
    FAIL 1 register pairs across a tile boundary are skewed by more than 30 ps at FF, worst 35.0 ps

Sign-off (``pea_array-signoff-15.txt``) gives SIGNOFF FAIL with 28 checks
passing. ``slack`` fails on the one hold path above, in both modes.
``rebuilt`` fails because this run kept release 1.0's committed views.
``record`` fails on the three figures that the acknowledge bound moves
(exceptions 17 against 16, excepted endpoints 2,705 against 2,704, the
maximum delays' sum 1.5 against 1 ns); every other figure lies within 2% of
run 14's. ``clocks``, ``electrical``, ``drc``, ``lvs``, ``routing`` and ``ir``
pass. The bench passes its 16 runs, ``ready_free`` among them.
