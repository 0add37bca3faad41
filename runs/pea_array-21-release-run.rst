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
12:04. The stages after it were still running when this record was written:
it gives what the run had reached then.

====================  ========  ===========  ======================  ==============================================
Stage                 Time      Peak memory  sha1 of the database    Result
====================  ========  ===========  ======================  ==============================================
tile ``4_1_cts``      1.8 min   0.7 GB       ``c74d5e1d69b6``
tile ``5_1_grt``      3.2 min   0.9 GB       ``00cd00330465``
tile ``5_2_route``    32.9 min  6.8 GB       ``1bd19156b114``        GDS at 07:23
``3_5_place_dp``      3.5 min   1.1 GB       ``7cd296cae9cd``        as runs 15, 19 and 20
``4_1_cts``           51.3 min  2.0 GB       ``2a2f76f16f92``        as run 20
``5_1_grt``           13.4 min  2.8 GB       ``0b7ae80fee20``        setup -13.6 ps before repair, 711 hold buffers, as run 20
``5_2_route``         196.6 min 24.5 GB      ``0226d1b880b7``        0 violations, 424,949 um, as run 20
====================  ========  ===========  ======================  ==============================================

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

The top's placement, tree-stage and routed databases have run 20's sha1, so
its layout to the detailed route is run 20's. Detailed routing took 196.6
minutes alone on the machine at the flow's 12 threads (run 20: 194.9 beside
other runs; run 17: 75), with 10,036 violations after the first pass and
none after the last. The ECO stage, final report, GDS, views, sign-off run
and own checks of the top had not reported when this record was written, so
the top has no verdict from this run.
