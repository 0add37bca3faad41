pea_array_compact-04: rebuilt with the row input ready mend
==========================================================

The derivative takes the row input ready mend of ``369c693`` with a new build
from its synthesis. Its ECO stage adds the hold rounds of
``flow/pea_array_compact/route_eco.tcl`` with 20 ps of hold margin at the row
output FIFOs (design review P7), and the shared stage carries the fix of
``0cf17b8``.

The run
-------

The build ran in a clean clone at ``cdac946`` beside run pea_array-15 at the
lowest priority, on a copy of run 15's tile (``build/pe_tile`` and its
sign-off report, whose content equals run 14's). Its detailed route waited
for run 15's to end. The clone took ``0cf17b8`` before its ECO stage and
``9ebce48`` (these views) before its checks.

=================  ========  ===========  ======================  ================================================
Stage              Time      Peak memory  sha1 of the database    Result
=================  ========  ===========  ======================  ================================================
``3_5_place_dp``   1.1 min   1.0 GB       ``f39eb113fa7e``        placed from synthesis
``4_1_cts``        21.7 min  1.9 GB       ``256be23e6fcb``        boundary leaves within 16.6 ps (SS), 19.7 ps (FF)
``5_1_grt``        4.2 min   2.3 GB       ``8f73ffb18e0d``        no overflow, setup +1.04 ps, 350,031 um
``5_2_route``      70.3 min  21.8 GB      ``079233dca8e7``        0 violations
``5_3_fillcell``   14.8 min  4.0 GB       ``281680cd2af5``        ECO stage
=================  ========  ===========  ======================  ================================================

ECO stage (``5_2_eco.txt``, excerpt)::

    flat boundary skew (step2) at SS: worst 20.2 ps, 0 of 4248 pairs over 30 ps
    flat boundary skew (step2) at FF: worst 19.9 ps, 0 of 4248 pairs over 30 ps
    after the slew round
      slow setup 52.2 ps, hold 16.8 ps (port budgets of the slow corner)
      fast setup 257.7 ps, hold 1.1 ps (port budgets of the fast corner)
    hold margin of 20 ps on 2152 output FIFO registers
    hold round 1 (output FIFO margin): 98 endpoints within 1 ps of hold at FF, 76 buffers to RVT, worst now 0.3 ps
    hold round 2 (output FIFO margin): 6 endpoints within 1 ps of hold at FF, 5 buffers to RVT, worst now 0.4 ps
    hold round 3 (output FIFO margin): 1 endpoints within 1 ps of hold at FF, 0 buffers to RVT, worst now 0.4 ps
      left: g_row[0].u_out.write_pointer[0]$_SDFF_PN0_/D to clk_core
    after the output FIFO margin rounds
      slow setup 52.0 ps, hold 16.6 ps (port budgets of the slow corner)
      fast setup 259.1 ps, hold 0.4 ps (port budgets of the fast corner)

The 2152 registers of the output FIFO rounds are the same set that the shared
10 ps margin covers, since the tiles' only outputs into the top's registers
are their ``res_out`` pins. The rounds also swapped three capture clock
buffers to SLVT. Each SRAM half's clock pin is within 44.7 um of its leaf
buffer (release 1.0's run 15: up to 92.9 um).

Checks
------

``make views-top`` wrote the nine Liberty views, committed at ``9ebce48`` (the
LEF is unchanged). The sign-off run with ``--record`` and the own checks then
ran at ``9ebce48`` beside run 15's checks. Sign-off passed lock,
rebuilt, size, structure, design, equiv, bench, coverage, rtl, gatesim,
crossings, mutants, placement, grid, power and macros, and was then ended by
the kernel's out-of-memory killer (a 16.6 GB process) while run pea_array-15's
sign-off and both tops' own checks ran beside it, with 48.2 GB in use. Its
timing, clock, routing, deck, IR and record checks did not run, so the run has
no verdict and ``runs/signoff.csv`` keeps run 03's figures. The two tops'
sign-off runs must not share the machine. The own checks::

    PASS scan shift: 19 chains, 43916 flops, each out after exactly its length
    PASS reset check: 18 control outputs at their reset values from the settle edge to the end of 7 resets of 10.0 ns
    FIGURE slvt_share_pct 1.62
    FIGURE flat_setup_ns_func_SS 0.051987
    FIGURE flat_setup_ns_shift_SS 0.222068
    FIGURE flat_hold_ns_func_FF 0.001462
    FIGURE flat_hold_ns_shift_FF 0.001462
    PASS flat timing
    FIGURE boundary_skew_ps_SS 20.2
    FIGURE boundary_skew_ps_FF 19.9
    PASS boundary skew
    FAIL  column 2: 128 output registers and 1 clock gate inside the strip between the halves (1 outside: ['u_store.g_column[2].captured[15]$_DFF_P_'])
    FAIL  column 3: 128 output registers and 1 clock gate inside the strip between the halves (1 outside: ['u_store.g_column[3].captured[54]$_DFF_P_'])

Flat hold now passes (+1.5 ps at FF in both modes, run 03: -0.025 ps), which
closes design review row P7. The routed floorplan check fails: one SRAM
output register of column 2 and one of column 3 lie outside their strips.
Read in each stage's database, both sit inside their ``context_output``
region after global placement (``3_3_place_gp``, y 312.50 um) and in the row
from y 312.120 to 312.390 um from detailed placement (``3_5_place_dp``) on,
just below the region, which starts at 312.390 um, and reaching 0.072 um below
the halves' bottom edge (312.192 um). The detailed placer reported 0 cells in
wrong regions (DPL-0313). Neither register moves after placement. The flow
does not yet move such cells back into their region.

Sign-off, alone
---------------

The sign-off run with ``--record`` ran again on this build on its own, at
``95f3bd5`` in the clean clone, with 7 jobs, beside release 1.0's tree stage
and global route (``runs/pea_array_compact-signoff-04.txt``, 68 minutes). It
gives SIGNOFF FAIL with 29 checks passing:

- ``clocks`` (open): clock-pin slew at TT 75.8 ps at
  ``u_sequencer.pipe_address[0][11]``, 13 of 5,452 pins over 60 ps, in func
  and shift (run 03: 63.4 ps on one pin). The leaves of those pins have not
  been read.
- ``faults`` (error): the fault ``sram_half_turned`` is judged by ``make
  floorplan-check-routed``, which already fails on the clean build on the two
  output registers above, so signoff cannot see the fault caught.

Slack passes (setup +52.0 ps at SS, hold +1.46 ps at FF), as do electrical,
DRC, LVS, routing (305,120 um), IR drop (1.23%, 8.6 mV, an upper estimate)
and power (239.7 mW, an upper estimate). The run wrote the derivative's 19
figures to ``runs/signoff.csv``.

.. image:: pictures/pea_array_compact-routed.png
   :width: 320

The routed derivative of this run (``make top-routed-picture``, M2 to M7).
