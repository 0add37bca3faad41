pea_array 19: release 1.0 from an empty build at ebb691b
========================================================

Commit ``ebb691b`` gives the tree stage of ``a5ace56`` (run pea_array-17)
again. This run is ``make signoff JOBS=14``, with the default sign-off flags,
from an empty build in a clean clone at that commit: the build that a clean
checkout of ``ebb691b`` makes.

The run
-------

``make signoff JOBS=14`` started at 07:06. The tile reached GDS after about
an hour and gave SIGNOFF PASS with 30 checks, its record compared
(``runs/pe_tile-signoff-19.txt``: setup +90.0 ps, hold +6.5 ps, 2,408.6 um2,
63,273 um of wire, every figure equal to run 14's), and its own checks pass:
scan shift (4 chains, 2,404 flops), reset check (6 control outputs), stage
slack (worst S0, +90.0 ps) and cell mix.

The make was stopped in the top's final report (``6_report``), after
``6_1_fill``. Its top steps were then run again from there in a new clean
clone at ``ebb691b`` on the same build folder: ``make top-final top-gds``,
``make views-top``, and ``make -k -j 2 top-signoff-run top-own-checks
JOBS=8``, which is what ``make signoff-top`` runs once its stages are built.

=================  ========  ===========  ======================  =====================
Stage              Time      Peak memory  sha1 of the database    Result
=================  ========  ===========  ======================  =====================
``3_5_place_dp``   2.8 min   1.1 GB       ``7cd296cae9cd``        as run 15
``4_1_cts``        41.7 min  not kept     ``676eedf5662f``        as run 17
``5_1_grt``        10.4 min  2.8 GB       ``b9c59f5e7adf``        no overflow, setup +5.0 ps
``5_2_route``      195 min   24.8 GB      ``da5f848bcc98``        0 violations, 424,580 um
``5_3_fillcell``   23.3 min  4.2 GB       ``af493fdcb778``        ECO stage
``6_report``       31.4 min  11.1 GB                              (the second run of it)
=================  ========  ===========  ======================  =====================

The tree stage's database has run 17's sha1. The global route's differs from
the one recorded for run 17 (``40d8fe1724ac``), with the same repair figures
(setup -13.5 to +29.3 ps, 601 hold buffers, +5.0 ps); the cause was not
traced. Detailed routing took 195 minutes beside other runs (run 17: 75), and
gave the same wire length as run 17. The ECO stage's report
(``5_2_eco.txt``) repeats run 17's line for line in the figures read:
boundary skew after its swaps 23.8 ps at SS and 35.7 ps at FF, and after the
slew round setup +19.9 ps at SS and hold +1.2 ps at FF. ``make views-top``
wrote views equal to the committed ones (run 17's): sign-off's ``rebuilt``
check passed on them.

Checks
------

Own checks (``make top-own-checks``, ``OWN_LEVEL=pea_array``)::

    PASS scan shift: 19 chains, 43916 flops, each out after exactly its length
    PASS reset check: 18 control outputs at their reset values from the settle edge to the end of 7 resets of 10.0 ns, 3 outputs moved away by driven inputs before a reset
    FIGURE slvt_share_pct 2.15
    PASS cell mix
    FIGURE flat_setup_ns_func_SS 0.019921
    FIGURE flat_hold_ns_func_FF 0.001230
    PASS flat timing: reports in build/own_checks/pea_array/flat_timing
    FIGURE boundary_skew_ps_SS 23.8
    FIGURE boundary_skew_ps_FF 35.7
    boundary tile_to_top: 2088 register pairs, 9 over 30 ps, worst skew -35.7 ps (323.8 to 359.5), g_column3.u_tile_r3_c3/res_out_valid$_SDFF_PP0_/CLK to g_row[3].u_out.count[1]$_SDFF_PN0_/CLK
    FAIL 9 register pairs across a tile boundary are skewed by more than 30 ps at FF, worst 35.7 ps
    FAIL boundary skew: 1 problem, reports in build/own_checks/pea_array/boundary_skew

The top's sign-off (``runs/pea_array-signoff-19.txt``) passed 15 checks
(``frozen`` and ``antenna`` not applicable), ``power`` the last of them, and
was then ended by the kernel for memory: one of its processes held 26 GB while
run pea_array-20's detailed route ran beside it. The other checks (``ir``,
``macros``, ``parasitics``, ``electrical``, ``slack``, ``corners``,
``constrained``, ``clocks``, ``exceptions``, ``sdc``, ``routing``, ``drc``,
``lvs``, ``levels``, ``goals``, ``faults`` and ``record``) did not run, so
this run has no sign-off verdict for the top. Its ``clocks`` check was run
alone afterwards (``signoff run --only clocks``, in its own output folder;
``runs/pea_array-signoff-19-clocks.txt``) and passed: port registers of
clk_core within 43.6 ps of the mean at SS (``u_store.g_column[3].captured[73]``,
early), 29.8 ps at TT and 32.7 ps at FF; clock-pin slew 44.1 ps at TT. The tree stage's log (``4_1_cts.log``) was overwritten by a first
resumption with ``make signoff-top``, whose ``top-build`` starts the tree
stage again (its stages from the tree on always run); that was stopped after
a minute, before it wrote a database, and the figures above had been read
from the log before.

What it shows
-------------

A clean build at ``ebb691b`` repeats run 17 in every figure that was read:
its top fails ``make boundary-skew`` at FF (35.7 ps, the nine row 3 output
FIFO registers of ``clknet_leaf_43_clk_core_regs``), so ``make signoff``
fails on an item that ``signoff/pending`` did not list. Run 17's sign-off, on
a build with the same tree, placement, wire length and views, gave SIGNOFF
PASS, and run 19's port registers are where run 17's were (43.6 ps at SS).
