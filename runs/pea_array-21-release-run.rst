pea_array 21: the mended release from an empty build at aef3bba
================================================================

Commit ``aef3bba`` holds the row input ready mend (``369c693``) and the tree
and ECO stages of ``0277819`` and ``ae283ed``; no RTL, SDC, flow or sign-off
input has changed since ``ae283ed``. This run is the release run that the
README states: ``make signoff JOBS=14 SIGNOFF_FLAGS=--release`` from an empty
build, in a clean clone of ``aef3bba`` beside the specification's lock, on a
machine with 15 cores and 48 GB and nothing else running.

The run
-------

The make started at 06:26 UTC. The tile reached GDS at 07:23 and its
sign-off report was written at 07:39; the top's detailed route ended at
12:04, its GDS at 13:02 and its views at 13:16. Its top sign-off run was then
stopped (below), and its own checks were still running when this record was
written: the record gives what the run had reached then.

====================  =========  ===========  ======================  ==============================================
Stage                 Time       Peak memory  sha1 of the database    Result
====================  =========  ===========  ======================  ==============================================
tile ``4_1_cts``      1.8 min    0.7 GB       ``c74d5e1d69b6``
tile ``5_1_grt``      3.2 min    0.9 GB       ``00cd00330465``
tile ``5_2_route``    32.9 min   6.8 GB       ``1bd19156b114``        GDS at 07:23
``3_5_place_dp``      3.5 min    1.1 GB       ``7cd296cae9cd``        as runs 15, 19 and 20
``4_1_cts``           51.3 min   2.0 GB       ``2a2f76f16f92``        as run 20
``5_1_grt``           13.4 min   2.8 GB       ``0b7ae80fee20``        setup -13.6 ps before repair, 711 hold buffers, as run 20
``5_2_route``         196.6 min  24.5 GB      ``0226d1b880b7``        0 violations, 424,949 um, as run 20
``5_3_fillcell``      24.6 min   4.3 GB       ``31fbde78fb2d``        ECO stage, as run 20
``6_report``          30.3 min   11.4 GB      no database             final report
====================  =========  ===========  ======================  ==============================================

The tile and the top's placement and tree stage give the databases of runs
19 and 20. The global route's database differs from run 20's
(``0899e31f721e``) with the same repair figures, as run 19's differed from
run 17's; the cause was not traced.

Tile
----

``signoff run signoff/pe_tile.toml -j 14 --release`` gives SIGNOFF PASS with
30 checks, ``frozen``, ``macros``, ``antenna`` and ``levels`` not applicable
(``runs/pe_tile-signoff-21-release.txt``): the lock compared, setup +90.0 ps
at SS, hold +6.5 ps at FF, 2,408.6 um2 of cells, 63,273 um of wire, IR drop
0.26% (VSS), every figure equal to runs 14 and 19. Its own checks pass::

    PASS scan shift: 4 chains, 2404 flops, each out after exactly its length
    PASS reset check: 6 control outputs at their reset values from the settle edge to the end of 3 resets of 8.0 ns, 2 outputs moved away by driven inputs before a reset
    PASS stage slack: every stage timed and positive
    PASS cell mix

Top
---

The top's placement, tree-stage, routed and ECO-stage databases have run
20's sha1, so its layout is run 20's. Detailed routing took 196.6 minutes
alone on the machine at the flow's 12 threads (run 20: 194.9 beside other
runs; run 17: 75), with 10,036 violations after the first pass and none after
the last. The ECO stage's report (``5_2_eco.txt``) repeats run 20's figures
line for line where read: port registers +51.0 ps at SS before step 4 and
+37.2 ps after it on the stage's measure, boundary skew 20.6 ps at SS and
25.1 ps at FF on its flat check, setup +11.4 ps at SS and hold +1.1 ps at FF
after the slew round. ``make views-top`` wrote top views byte-identical to
the committed ones (run 20's), and the make's sign-off run passed ``rebuilt``
(7 of 7) and ``lock`` on them.

A top sign-off run takes about 100 minutes (run 14: 98), so the make's one,
which started at 13:16, could not end before the session did. It was stopped
after ``rebuilt`` and ``lock`` had passed, and the checks that run 20's
sign-off never reported were run on their own on the same build from 13:05,
in an output folder of their own: ``signoff run signoff/pea_array.toml --only
routing,ir,drc,lvs,levels,goals,faults -j 7`` (``runs/pea_array-signoff-21-partial.txt``).
By 14:01 it had reported ``lvs``: PASS, 7 of 7 items, the GDS's metal and
vias traced to the cells' pins (asap7 has no LVS deck), the SRAMs taken as
their LEF pins and the tiles traced to their pins. ``routing``, ``ir``,
``drc`` (108 of its windows run), ``levels``, ``goals`` and ``faults`` had
not reported.

The own checks that the make runs after its scan simulation (about an hour)
were run beside it on the same build, ``make flat-timing boundary-skew
OWN_LEVEL=pea_array`` with ``FLAT_OUT`` in a folder of their own::

    FIGURE flat_setup_ns_func_SS 0.011382
    FIGURE flat_setup_ns_shift_SS 0.461412
    FIGURE flat_hold_ns_func_FF 0.001124
    FIGURE flat_hold_endpoints_func_FF 88759
    FIGURE flat_hold_ns_shift_FF 0.001240
    PASS flat timing
    FIGURE boundary_skew_ps_SS 20.6
    FIGURE boundary_skew_ps_FF 25.1
    FIGURE boundary_pairs_FF 4248
    FIGURE boundary_skew_over_FF 0
    PASS boundary skew

Both equal run 20's. The make's own checks gave::

    PASS scan shift: 19 chains, 43916 flops, each out after exactly its length
    PASS reset check: 18 control outputs at their reset values from the settle edge to the end of 7 resets of 10.0 ns, 3 outputs moved away by driven inputs before a reset
    FIGURE slvt_share_pct 2.29
    PASS cell mix

So every own check of the top passes in run 21.

So the top of run 21 has no sign-off verdict: ``lvs`` passes for the first
time on this flow's layout, every own check passes, and ``routing``, ``ir``, ``drc``, ``levels``,
``goals`` and ``faults``, and a whole sign-off run under ``--release``,
remain to be run on a build of this commit.
